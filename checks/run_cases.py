"""Runs the own checks' cases: a good input passes where a case has one, and every bad input fails as expected."""

import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))


def make_command():
    """make with the checks' targets, whether or not the Makefile includes them yet."""
    with open(os.path.join(ROOT, "Makefile")) as f:
        included = "checks/checks.mk" in f.read()
    files = ["Makefile"] if included else ["Makefile", "checks/checks.mk"]
    return " ".join(["make", "-s", "-C", ROOT] + [f"-f {os.path.join(ROOT, name)}" for name in files])


def layout_session():
    """The Makefile's command of a layout session, which the cases run their scripts in."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", ROOT, "layout-session"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"no layout session command from make layout-session: {result.stderr.strip()}")
    return result.stdout.strip()


def run(command, case, scratch):
    session = layout_session() if "{session}" in command else ""
    text = command.format(case=case, scratch=scratch, root=ROOT, platform=PLATFORM, make=make_command(),
                          session=session)
    result = subprocess.run(shlex.split(text), capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def prepared(spec, case, scratch, name, what):
    """Runs the case's own prepare, which writes inputs that every run of it reads; True when it did."""
    if "prepare" not in spec:
        return True
    status, output = run(spec["prepare"], case, scratch)
    if status != 0:
        print(f"FAIL {name}: {what}: the case's inputs could not be made\n{output}")
    return status == 0


def main():
    folder = sys.argv[1]
    cases = sorted(name for name in os.listdir(folder) if name.startswith("checks_"))
    if not cases:
        sys.exit(f"no checks_* cases in {folder}")
    passed, failed = 0, 0
    for name in cases:
        source = os.path.abspath(os.path.join(folder, name))
        with open(os.path.join(source, "case.toml"), "rb") as f:
            spec = tomllib.load(f)
        if "good" in spec:
            with tempfile.TemporaryDirectory() as scratch:
                case = os.path.join(scratch, "case")
                shutil.copytree(source, case)
                if not prepared(spec, case, scratch, name, "as written"):
                    failed += 1
                    continue
                status, output = run(spec["command"], case, scratch)
            if status == 0 and spec["good"] in output:
                passed += 1
                print(f"PASS {name}: passes as written")
            else:
                failed += 1
                print(f"FAIL {name}: fails as written (exit {status})\n{output}")

        for bad in spec["bad"]:
            with tempfile.TemporaryDirectory() as scratch:
                case = os.path.join(scratch, "case")
                shutil.copytree(source, case)
                if not prepared(spec, case, scratch, name, bad["name"]):
                    failed += 1
                    continue
                if "file" in bad:
                    path = os.path.join(case, bad["file"])
                    with open(path) as f:
                        text = f.read()
                    if bad["old"] not in text:
                        failed += 1
                        print(f"FAIL {name}: {bad['name']}: the text to change is not in {bad['file']}")
                        continue
                    with open(path, "w") as f:
                        f.write(text.replace(bad["old"], bad["new"]))
                status, output = 0, ""
                if "prepare" in bad:
                    status, output = run(bad["prepare"], case, scratch)
                    if status != 0:
                        failed += 1
                        print(f"FAIL {name}: {bad['name']}: the bad input could not be made\n{output}")
                        continue
                status, output = run(bad.get("command", spec["command"]), case, scratch)
            # A case whose figures follow the design gives a pattern instead of a text
            expected = bad.get("expect") or bad["expect_pattern"]
            found = expected in output if "expect" in bad else re.search(expected, output)
            if status != 0 and found:
                passed += 1
                print(f"PASS {name}: {bad['name']}")
            else:
                failed += 1
                print(f"FAIL {name}: {bad['name']}: exit {status}, expected '{expected}' in\n{output[-3000:]}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
