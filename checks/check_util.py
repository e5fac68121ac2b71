import os
import subprocess


class CheckError(Exception):
    pass


class Verdicts:
    """PASS and FAIL lines, counting the failures."""

    def __init__(self, prefix=""):
        self.prefix = prefix
        self.failed = 0

    def __call__(self, ok, item, figure):
        self.failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {self.prefix}{item}: {figure}")

    def could_not_run(self, item, error):
        message = str(error)
        self(False, item, message if message.startswith("missing input") else f"could not run: {message}")

    def exit_code(self):
        return 1 if self.failed else 0


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing input {' '.join(missing)}")


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            raise CheckError(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")
