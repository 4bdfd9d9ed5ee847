"""Verdict, figures and tool runs that the own checks share."""

import json
import os
import subprocess
import time

from netlist import CheckError


def write_figures(path, name, passed, figures, notes=()):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    record = {"check": name, "verdict": "pass" if passed else "fail", "figures": figures, "notes": list(notes)}
    with open(path, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")


def verdict(name, passed, summary):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {summary}", flush=True)
    return 0 if passed else 1


def cannot_run(name, figures_path, reason):
    """A check that cannot run fails, and says why in its figures too."""
    write_figures(figures_path, name, False, {}, [f"could not run: {reason}"])
    return verdict(name, False, f"could not run: {reason}")


def run(command, log, timeout, cwd=None, env=None):
    """Runs a tool with its output in log. A time-out or a missing program is a CheckError."""
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=env)
    except FileNotFoundError:
        raise CheckError(f"no program {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s (log {log})")
    with open(log, errors="replace") as handle:
        text = handle.read()
    return result.returncode, text, time.time() - start


def main_guard(name, figures_path, body):
    """Runs a check's body and turns an unreadable input or a crash into a failure."""
    try:
        return body()
    except CheckError as error:
        return cannot_run(name, figures_path, str(error))
    except Exception as error:  # a crash of the check is a failure too
        return cannot_run(name, figures_path, f"{type(error).__name__}: {error}")
