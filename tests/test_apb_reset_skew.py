import json
import os
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "apb_reset_skew_tb.sv"
QUADRANT = "rtl/dcc_quadrant.sv"
LIMIT_CYCLES = 400
SKEWS_NS = ["0.0", "3.6", "4.0", "5.0", "7.0"]
PHASES = 73
SUMMARY = re.compile(r"^skew (\S+) ns: (\d+) phases, (\d+) completed \((\d+) with pslverr\), (\d+) hung, "
                     r"longest (\d+) pclk cycles$", re.M)
TOTALS = re.compile(r"^(\d+) reads, (\d+) errors, limit (\d+) pclk cycles", re.M)


def kit_models():
    if not os.environ.get("PDK_ROOT"):
        pytest.fail("PDK_ROOT is not set, so the kit's cell and SRAM models cannot be found")
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        pytest.fail(f"missing kit models: {' '.join(missing)}")
    return models


def top_sources():
    """The top's RTL less the quadrant, which the bench stands in for."""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    if QUADRANT not in files:
        pytest.fail(f"design.json no longer lists {QUADRANT}, which the bench replaces")
    sources = [ROOT / name for name in files if name != QUADRANT]
    missing = [str(source) for source in sources + [BENCH] if not source.is_file()]
    if missing:
        pytest.fail(f"missing sources: {' '.join(missing)}")
    return sources


def check_icarus():
    """Icarus 12 leaves the output of the kit's clock gate cell unknown, and with it the registers behind it."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=30).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        pytest.fail(f"the bench needs Icarus Verilog 13 or later, found: {version.splitlines()[:1]}")


def test_id_read_at_core_reset_release_with_late_core_synchronizer(tmp_path):
    check_icarus()
    sources = top_sources()
    models = kit_models()

    # build
    program = tmp_path / "apb_reset_skew.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-o", str(program),
                            "-s", "apb_reset_skew_tb", str(BENCH), *map(str, sources), *map(str, models)],
                           capture_output=True, text=True, timeout=120, cwd=ROOT)
    assert build.returncode == 0 and program.is_file(), build.stdout + build.stderr

    # run
    run = subprocess.run(["vvp", "-n", str(program), f"+limit={LIMIT_CYCLES}"], capture_output=True, text=True,
                         timeout=170, cwd=tmp_path)
    log = run.stdout + run.stderr
    (tmp_path / "simulation.log").write_text(log)
    assert run.returncode == 0, log[-3000:]
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    assert not errors, "\n".join(errors[:20])

    # every read done, refused or normal, in every phase of every skew
    summaries = SUMMARY.findall(log)
    assert [summary[0] for summary in summaries] == SKEWS_NS, log[-3000:]
    for skew, phases, completed, refused, hung, longest in summaries:
        assert (int(phases), int(completed), int(hung)) == (PHASES, PHASES, 0), \
            f"skew {skew} ns: {completed} of {phases} reads completed, {hung} hung"
        assert 0 < int(longest) <= LIMIT_CYCLES
    totals = TOTALS.search(log)
    assert totals, log[-3000:]
    assert (int(totals.group(1)), int(totals.group(2)), int(totals.group(3))) == (2 * PHASES * len(SKEWS_NS), 0,
                                                                                LIMIT_CYCLES)
    assert log.count("APB RESET SKEW PASS") == 1 and "APB RESET SKEW FAIL" not in log
