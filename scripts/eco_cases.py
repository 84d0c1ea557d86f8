"""Runs the ECO scripts' own cases: each case gives its expected lines as written, and every listed change
fails the script or changes its verdict as the case expects."""

import os
import shutil
import subprocess
import sys
import tempfile
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
TOOLS = os.path.join(os.path.dirname(HERE), "tools")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF = [os.path.join(PLATFORM, "lef", name) for name in
       ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
LIBERTY = [os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{kind}_{vt}_SS_nldm_{date}")
           for vt in ("LVT", "SLVT")
           for kind, date in (("SIMPLE", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("AO", "211120.lib.gz"),
                              ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"))]


def cones(folder):
    command = [sys.executable, os.path.join(HERE, "eco_cones.py"), "--before", os.path.join(folder, "before.v"),
               "--after", os.path.join(folder, "after.v"), "--lef", *LEF, "--changed", os.path.join(folder, "changed.txt"),
               "--plan", os.path.join(folder, "plan.tcl"), "--report", os.path.join(folder, "report.txt")]
    return command, [os.path.join(folder, "report.txt")]


def compare(folder, read=False):
    command = [sys.executable, os.path.join(TOOLS, "eco_compare.py"), "--golden", os.path.join(folder, "before.v"),
               "--candidate", os.path.join(folder, "after.v"), "--libs", *LIBERTY, "--clocks", "clk", "--constants",
               "--folder", folder if read else os.path.join(folder, "run"), "--list", os.path.join(folder, "points.txt")]
    return command + (["--read"] if read else []), [os.path.join(folder, "points.txt")]


def compare_report(folder):
    return compare(folder, read=True)


def scan(folder):
    command = [sys.executable, os.path.join(HERE, "eco_scan.py"), "--def", os.path.join(folder, "placed.def"),
               "--lef", *LEF, "--chains", os.path.join(folder, "chains.tcl"), "--plan", os.path.join(folder, "plan.tcl"),
               "--tcl", os.path.join(folder, "scan_plan.tcl"), "--report", os.path.join(folder, "report.txt"),
               "--domain-chains", "2"]
    return command, [os.path.join(folder, "report.txt")]


CHECKS = {"cones": cones, "scan": scan, "compare": compare, "compare_report": compare_report}


def run(check, folder):
    """Exit status, and the script's output followed by the reports it wrote."""
    for path in CHECKS[check](folder)[1]:
        if os.path.exists(path):
            os.remove(path)
    command, reports = CHECKS[check](folder)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for path in reports:
        if os.path.exists(path):
            with open(path) as f:
                output += f.read()
    return result.returncode, output


def main():
    passed, failed = 0, 0
    cases = []
    for root in sys.argv[1:]:
        found = sorted((root, d) for d in os.listdir(root) if d.startswith("eco_"))
        if not found:
            sys.exit(f"no eco_* cases in {root}")
        cases += found
    for root, case in cases:
        with open(os.path.join(root, case, "case.toml"), "rb") as f:
            spec = tomllib.load(f)
        with tempfile.TemporaryDirectory() as scratch:
            folder = os.path.join(scratch, case)
            shutil.copytree(os.path.join(root, case), folder)
            status, output = run(spec["check"], folder)
            missing = [line for line in spec["expect"] if line not in output]
            if status == 0 and not missing:
                passed += 1
                print(f"PASS {case}: as written")
            else:
                failed += 1
                print(f"FAIL {case}: as written, exit {status}, missing {missing}\n{output}")

            for mutation in spec["mutation"]:
                path = os.path.join(folder, mutation["file"])
                with open(path) as f:
                    original = f.read()
                if mutation["old"] not in original:
                    failed += 1
                    print(f"FAIL {case}: {mutation['name']}: '{mutation['old']}' is not in {mutation['file']}")
                    continue
                with open(path, "w") as f:
                    f.write(original.replace(mutation["old"], mutation["new"], 1))
                status, output = run(spec["check"], folder)
                with open(path, "w") as f:
                    f.write(original)
                wanted = mutation.get("exit")
                status_ok = status != 0 if wanted is None else status == wanted
                if status_ok and mutation["expect"] in output:
                    passed += 1
                    print(f"PASS {case}: {mutation['name']}")
                else:
                    failed += 1
                    print(f"FAIL {case}: {mutation['name']}: exit {status}, expected '{mutation['expect']}'\n"
                          f"{output[-2000:]}")
    print(f"eco cases: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
