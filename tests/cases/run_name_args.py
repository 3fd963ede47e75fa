#!/usr/bin/env python3
"""The power split's recipe must hand a run name with a space to runs/power_split.py as one argument.

make signoff passes RUN, whose default is "unrecorded run", to the power
split as its run and source. This check prints the power-tables recipe with
make -n, splits the script's command line as the shell would, and runs the
script with it: the script must take every argument (it then stops at the
missing final database, which is expected here). It also runs the same on a
copy of the recipe file with the quotes taken out, which must be refused.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

RUN_NAME = "unrecorded run"
SCRIPT = "runs/power_split.py"
RECIPE_FILE = "tools/power.mk"


def command_line(make_arguments, out):
    """The power split's command line from make -n power-tables, split into arguments."""
    result = subprocess.run(["make", "-n", "--no-print-directory", *make_arguments, "power-tables",
                             f"POWER_RUN={RUN_NAME}", f"POWER_SOURCE={RUN_NAME}", "POWER_RELEASE=2.2",
                             f"POWER_OUT={out}", f"POWER_FINAL={out}/final", f"POWER_SIGNOFF={out}/report.json",
                             f"POWER_TABLES={out}/tables.rst"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL make -n power-tables exited {result.returncode}: {result.stderr.strip()}")
    text = result.stdout.replace("\\\n", " ")
    lines = [line for line in text.split("\n") if line.strip().startswith(f"python3 {SCRIPT} ")]
    if len(lines) != 1:
        sys.exit(f"FAIL {len(lines)} command lines of {SCRIPT} in the power-tables recipe, expected 1")
    # The bench commit is read from a file when the recipe runs
    line = re.sub(r"\$\(cat [^)]*\)", "bench", lines[0])
    return shlex.split(line)


def check(name, make_arguments, out):
    """Faults of one recipe: arguments that the script refuses or a run name that is split."""
    faults = []
    words = command_line(make_arguments, out)
    for option in ("--run", "--source"):
        if option not in words or words.index(option) + 1 >= len(words):
            faults.append(f"{name}: no {option} in the command line")
        elif words[words.index(option) + 1] != RUN_NAME:
            faults.append(f"{name}: {option} is '{words[words.index(option) + 1]}', not '{RUN_NAME}'")
    result = subprocess.run(words, capture_output=True, text=True)
    error = [line for line in result.stderr.split("\n") if "error:" in line]
    if result.returncode == 2 and error:
        faults.append(f"{name}: {SCRIPT} refused its arguments: {error[0].strip()}")
    elif f"{out}/final" not in result.stdout + result.stderr:
        faults.append(f"{name}: {SCRIPT} exited {result.returncode} without reaching the final database: "
                      f"{(result.stdout + result.stderr).strip()[-300:]}")
    return faults


parser = argparse.ArgumentParser(description=__doc__)
parser.parse_args()

with tempfile.TemporaryDirectory() as out:
    faults = check("recipe", [], out)
    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS the power-tables recipe hands '{RUN_NAME}' to {SCRIPT} as one run and one source, "
              f"and the script takes every argument")

    # Bad case: the same recipe file without the quotes
    bad = os.path.join(out, "power_unquoted.mk")
    with open(RECIPE_FILE) as source:
        text = source.read()
    edited = text.replace('"$(POWER_RUN)"', "$(POWER_RUN)").replace('"$(POWER_SOURCE)"', "$(POWER_SOURCE)")
    if edited == text:
        print(f"FAIL bad case: no quoted run or source name found in {RECIPE_FILE} to take out")
        faults.append("bad case not made")
    else:
        with open(bad, "w") as copy:
            copy.write(edited)
        bad_faults = check("unquoted copy", ["-f", bad], out)
        if not bad_faults:
            print("FAIL unquoted copy of the recipe passed")
            faults.append("bad case passed")
        for fault in bad_faults:
            print(f"FAIL {fault} (bad case, as expected)")

sys.exit(1 if faults else 0)
