"""Runs the flow checks' own cases: each case passes as written and fails on every listed change."""

import os
import shutil
import subprocess
import sys
import tempfile
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF = [os.path.join(PLATFORM, "lef", name) for name in
       ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]


def floorplan_command(folder):
    return [sys.executable, os.path.join(HERE, "check_floorplan.py"), "--def", os.path.join(folder, "placed.def"),
            "--plan", os.path.join(folder, "plan.json"), "--settings", os.path.join(folder, "settings.tcl"),
            "--limits", os.path.join(HERE, "..", "signoff", "venosa_hdr.limits.toml"), "--lef", *LEF]


def unconstrained_command(folder):
    return [sys.executable, os.path.join(HERE, "ci_unconstrained.py"), os.path.join(folder, "func.txt"),
            os.path.join(folder, "shift.txt")]


def log_command(folder):
    return [sys.executable, os.path.join(HERE, "..", "tools", "log_check.py"), os.path.join(folder, "stage.log")]


def ci_command(folder, edit=""):
    # The CI checks run in a layout session on the placed design, through make.
    return ["make", "-s", "-C", os.path.join(HERE, ".."), "ci-checks-case", f"CI_EDIT={edit}"]


def ci_log():
    return os.path.join(HERE, "..", os.environ.get("RESULTS", "build/flow"), "logs", "ci_checks_case.log")


CHECKS = {"floorplan": floorplan_command, "unconstrained": unconstrained_command, "log": log_command,
          "ci": ci_command}


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    root = sys.argv[1]
    passed, failed = 0, 0
    cases = sorted(d for d in os.listdir(root) if d.startswith("flow_"))
    if not cases:
        sys.exit(f"no flow_* cases in {root}")
    for case in cases:
        folder = os.path.join(root, case)
        with open(os.path.join(folder, "case.toml"), "rb") as f:
            spec = tomllib.load(f)
        command = CHECKS[spec["check"]]

        status, output = run(command(folder))
        if status == 0:
            passed += 1
            print(f"PASS {case}: passes as written")
        else:
            failed += 1
            print(f"FAIL {case}: fails as written\n{output}")

        for mutation in spec["mutation"]:
            if "edit" in mutation:
                status, output = run(command(folder, os.path.abspath(os.path.join(folder, mutation["edit"]))))
                if os.path.exists(ci_log()):
                    with open(ci_log(), errors="replace") as f:
                        output += f.read()
                if status != 0 and mutation["expect"] in output:
                    passed += 1
                    print(f"PASS {case}: {mutation['name']}")
                else:
                    failed += 1
                    print(f"FAIL {case}: {mutation['name']}: exit {status}, expected '{mutation['expect']}'")
                continue
            with tempfile.TemporaryDirectory() as scratch:
                for name in os.listdir(folder):
                    shutil.copy(os.path.join(folder, name), scratch)
                path = os.path.join(scratch, mutation["file"])
                with open(path) as f:
                    text = f.read()
                if text.count(mutation["old"]) < 1:
                    failed += 1
                    print(f"FAIL {case}: {mutation['name']}: the text to change is not in {mutation['file']}")
                    continue
                with open(path, "w") as f:
                    f.write(text.replace(mutation["old"], mutation["new"]))
                status, output = run(command(scratch))
            if status != 0 and mutation["expect"] in output:
                passed += 1
                print(f"PASS {case}: {mutation['name']}")
            else:
                failed += 1
                print(f"FAIL {case}: {mutation['name']}: exit {status}, expected '{mutation['expect']}' in\n{output}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
