"""Common parts of the project's check scripts."""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.environ.get("CHECKS_DIR", os.path.join(ROOT, "build", "checks"))


class CheckError(Exception):
    pass


def finish(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {figure}", flush=True)
    sys.exit(0 if passed else 1)


def guard(name, body):
    """Run body() and turn every way of not finishing into a FAIL line."""
    try:
        body()
    except CheckError as error:
        finish(name, False, str(error))
    except SystemExit:
        raise
    except BaseException as error:
        finish(name, False, f"could not run ({type(error).__name__}: {error})")


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty input {os.path.relpath(path, ROOT)}")
    return path


def need_tool(tool):
    found = shutil.which(tool)
    if not found:
        raise CheckError(f"{tool} is not installed")
    return found


def work_dir(*parts):
    path = os.path.join(WORK, *parts)
    os.makedirs(path, exist_ok=True)
    return path


def run(command, log, timeout, cwd=ROOT):
    """Run a tool with its output in log, and raise on time-out or a non-zero exit."""
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, "
                             f"see {os.path.relpath(log, ROOT)}")
    with open(log) as text:
        lines = text.read().splitlines()
    if status != 0:
        tail = "\n".join(lines[-15:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {status}, "
                         f"see {os.path.relpath(log, ROOT)}\n{tail}")
    return lines


def in_openroad():
    try:
        import odb  # noqa: F401
        return True
    except ImportError:
        return False


def relaunch(name, script, arguments, timeout):
    """Start script under openroad -python and pass on its verdict line and status."""
    tool = need_tool(os.environ.get("OPENROAD", "openroad"))
    stem = os.path.splitext(os.path.basename(arguments[0]))[0] if arguments else "run"
    log = os.path.join(work_dir("logs"), f"{name}.{stem}.log")
    command = [tool, "-python", "-no_init", "-no_splash", "-exit", "-threads", "2", script] + arguments
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out after {timeout} s, see {os.path.relpath(log, ROOT)}")
    with open(log) as text:
        lines = text.read().splitlines()
    verdicts = [line for line in lines if line.startswith(f"{name}: ")]
    warnings = sum(1 for line in lines if line.startswith("[WARNING"))
    for line in lines:
        if not line.startswith(("[WARNING", "[INFO")) and line not in verdicts:
            print(line)
    if warnings:
        print(f"{warnings} tool warnings in {os.path.relpath(log, ROOT)}")
    for line in verdicts:
        print(line)
    if len(verdicts) != 1:
        raise CheckError(f"openroad gave no verdict (exit {status}), see {os.path.relpath(log, ROOT)}")
    passed = " PASS," in verdicts[0]
    if passed and status != 0:
        raise CheckError(f"openroad exited with {status} after a pass line")
    sys.exit(0 if passed else 1)
