import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))

import spef_split  # noqa: E402

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "t"
*NAME_MAP
*1 joined
*2 broken
*3 drv
*4 ld
"""


def net(name, res):
    lines = [f"*D_NET {name} 0.1", "*CONN", "*I *3:X O", "*I *4:A I", "*CAP", "1 *3:X 0.01", "*RES"]
    lines += [f"{i} {a} {b} 10.0" for i, (a, b) in enumerate(res, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def write(tmp_path, text):
    path = tmp_path / "t.spef"
    path.write_text(HEADER + text)
    return str(path)


def test_joined_net_passes(tmp_path):
    path = write(tmp_path, net("*1", [("*3:X", "*1:1"), ("*1:1", "*1:2"), ("*1:2", "*4:A")]))
    assert spef_split.main([path]) == 0


def test_net_in_two_pieces_fails(tmp_path, capsys):
    path = write(tmp_path, net("*1", [("*3:X", "*1:1"), ("*1:1", "*1:2")])
                 + net("*2", [("*3:X", "*2:1"), ("*2:3", "*4:A")]))
    assert spef_split.main([path]) == 1
    assert "broken in 2 pieces" in capsys.readouterr().out


def test_unreadable_file_fails(tmp_path):
    assert spef_split.main([write(tmp_path, "")]) == 2
    assert spef_split.main([str(tmp_path / "missing.spef")]) == 2
