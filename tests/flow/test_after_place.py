#!/usr/bin/env python3
# Flow checks after placement against bad inputs

import os
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
os.chdir(root)
out = os.environ.get("FLOW_OUT", "build/flow")
cases = "tests/cases/flow"
work = os.path.join(out, "tests")
threads = os.environ.get("FLOW_THREADS", "8")
odb_python = ["openroad", "-python", "-no_splash", "-threads", threads, "-exit"]
openroad = ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit"]

# Each check: the database it judges, its command for a database, and the line it prints on success
checks = {
    "check_chains": (os.path.join(out, "4_2_stitch.odb"), lambda db: odb_python + ["flow/check_chains.py", db],
                     "check_chains: PASS"),
    "skew": (os.path.join(out, "4_5_hold.odb"),
             lambda db: ["env", f"FLOW_SKEW_DB={db}", f"FLOW_SKEW_JSON={db}.skew.json"] + openroad + ["flow/skew.tcl"],
             "skew: PASS"),
}
bad_inputs = [
    ("chain_foreign_flop.py", "check_chains", "flops outside the core domain"),
    ("late_macro_clock.py", "skew", "skew: FAIL"),
]


def run(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 99, str(error)
    return result.returncode, result.stdout + result.stderr


os.makedirs(work, exist_ok=True)
passed = failed = 0
for check, (database, command, success) in checks.items():
    if not os.path.exists(database):
        print(f"test_after_place: {database} is missing; run make cts first")
        failed += 1
        continue

    # The check must pass on the built database
    print(f"test_after_place: {check} on {database}", flush=True)
    status, text = run(command(database))
    if status == 0 and success in text:
        print(f"test_after_place: {check} passes on the built database")
        passed += 1
    else:
        print(f"test_after_place: FAIL, {check} exited {status} on the built database\n{text[-2000:]}")
        failed += 1

    # And fail on each bad input made from it
    for case, case_check, expected in bad_inputs:
        if case_check != check:
            continue
        bad = os.path.join(work, f"{os.path.splitext(case)[0]}.odb")
        status, text = run(odb_python + [os.path.join(cases, case), database, bad])
        if status != 0 or not os.path.exists(bad):
            print(f"test_after_place: FAIL, the edit {case} did not run\n{text[-2000:]}")
            failed += 1
            continue
        status, text = run(command(bad))
        if status != 0 and expected in text:
            print(f"test_after_place: {case} fails {check} as it should ({expected})", flush=True)
            passed += 1
        else:
            lines = "\n".join(line for line in text.splitlines() if line.startswith(check))[-3000:]
            print(f"test_after_place: FAIL, {check} exited {status} on {case} without '{expected}'\n{lines}")
            failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
