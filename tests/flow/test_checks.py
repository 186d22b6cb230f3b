#!/usr/bin/env python3
# Flow checks against bad inputs

import concurrent.futures
import os
import shutil
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
os.chdir(root)
out = os.environ.get("FLOW_OUT", "build/flow")
cases = "tests/cases/flow"
work = os.path.join(out, "tests")
placed = os.path.join(out, "placed.odb")
threads = os.environ.get("FLOW_THREADS", "8")
odb_python = ["openroad", "-python", "-no_splash", "-threads", threads, "-exit"]

# Each case: name, how to build the bad input, the check, and a line it must print
checks = {
    "check_sdc": lambda db, settings, sdc: ["python3", "flow/check_sdc.py", "--mode", "func", "--db", db]
    + (["--sdc", sdc] if sdc else []),
    "check_macros": lambda db, settings, sdc: odb_python + ["flow/check_macros.py", db],
    "check_power": lambda db, settings, sdc: ["env", f"FLOW_CHECK_DB={db}", "openroad", "-no_init", "-no_splash",
                                              "-threads", threads, "-exit", "flow/check_power.tcl"],
    "check_targets": lambda db, settings, sdc: ["env", f"FLOW_SETTINGS={settings}"] + odb_python
    + ["flow/check_targets.py", db, "--placed"],
    "check_sources": lambda db, settings, config: odb_python + ["flow/check_sources.py", db]
    + (["--config", config] if config else []),
}
bad_inputs = [
    ("unmatched_name.sdc", "check_sdc", "port 'rx_strobe' not found"),
    ("missing_spi_budget.sdc", "check_sdc", "spi_miso"),
    ("macro_overlap.py", "check_macros", "overlap"),
    ("macro_off_grid.py", "check_macros", "off the manufacturing grid"),
    ("macro_outside.py", "check_macros", "outside the core"),
    ("macro_turned.py", "check_macros", "orientation R0, planned MX"),
    ("macro_turned.py", "check_targets", "pins face the south core edge"),
    ("supply_open.py", "check_power", "VDDARRAY! is on no POWER net"),
    ("pad_joint_cut.py", "check_power", "gen_core_supply[0].u_vdd.gen_core_vdd.u_cell (VDD) FAIL"),
    ("ring_corner_open.py", "check_power", "VDD ring has no via at its west-south corner"),
    ("cell_in_halo.py", "check_targets", "cells within"),
    ("plain_flop.py", "check_targets", "not scan flops and not listed"),
    ("settings_layers.tcl", "check_targets", "max_routing_layer TopMetal1 lies outside"),
    ("settings_pads.tcl", "check_targets", "west: pads run"),
    ("settings_utilization.tcl", "check_targets", "outside 70.0 +/- "),
    ("sources_old_die.toml", "check_sources", "lies in front of no core supply pad"),
]


def run(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 99, str(error)
    return result.returncode, result.stdout + result.stderr


if not os.path.exists(placed):
    print(f"test_checks: {placed} is missing; run make place first")
    print("0 passed, 1 failed")
    sys.exit(1)
os.makedirs(work, exist_ok=True)

# Run each check on the placed design, for the lines it prints already
clean = {}
for check, command in checks.items():
    print(f"test_checks: {check} on the placed design")
    clean[check] = run(command(placed, "flow/settings.tcl", None))[1]


def judge(case, check, expected):
    """Build the bad input, run the check on it and say whether it failed as it should."""
    source = os.path.join(cases, case)
    stem, kind = os.path.splitext(case)
    db, settings, sdc = placed, "flow/settings.tcl", None

    # Build the bad input from the case file
    if kind == ".py":
        db = os.path.join(work, f"{stem}_{check}.odb")
        status, text = run(odb_python + [source, placed, db])
        if status != 0 or not os.path.exists(db):
            return False, f"{case}: FAIL, the edit did not run\n{text[-2000:]}"
    elif kind == ".tcl":
        settings = os.path.join(work, f"{stem}_{check}.tcl")
        shutil.copy("flow/settings.tcl", settings)
        with open(settings, "a") as handle, open(source) as fragment:
            handle.write("\n" + fragment.read())
    elif kind in (".sdc", ".toml"):
        # A constraint or configuration file, given to the check as it is
        sdc = source

    # The check must fail, for the planted fault and not for an old one
    status, text = run(checks[check](db, settings, sdc))
    if status != 0 and expected in text and expected not in clean[check]:
        return True, f"{case} fails {check} as it should ({expected})"
    lines = "\n".join(line for line in text.splitlines() if line.startswith(check))[-3000:]
    return False, f"{case}: FAIL, {check} exited {status} without '{expected}'\n{lines}"


# Run two cases at a time, each tool on its own threads
passed = failed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    for good, message in pool.map(lambda case: judge(*case), bad_inputs):
        print(f"test_checks: {message}", flush=True)
        passed += good
        failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
