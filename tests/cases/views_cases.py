"""Runs the view check's cases: the good views pass, and each bad change fails as expected."""

import os
import shlex
import shutil
import subprocess
import sys
import tempfile
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))


def layout_session():
    """The Makefile's command of a layout session, which the cases run their scripts in."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", ROOT, "layout-session"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"no layout session command from make layout-session: {result.stderr.strip()}")
    return result.stdout.strip()


def run(command, case):
    session = layout_session() if "{session}" in command else ""
    command = command.format(root=ROOT, case=case, platform=PLATFORM, session=session)
    result = subprocess.run(shlex.split(command), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    cases = sorted(name for name in os.listdir(HERE) if name.startswith("views_") and
                   os.path.isdir(os.path.join(HERE, name)))
    if not cases:
        sys.exit(f"no views_* cases in {HERE}")
    passed, failed = 0, 0
    for name in cases:
        with open(os.path.join(HERE, name, "case.toml"), "rb") as f:
            spec = tomllib.load(f)
        changes = [None] + spec["bad"]
        for change in changes:
            with tempfile.TemporaryDirectory() as scratch:
                case = os.path.join(scratch, "case")
                # A case may take its files from another and change some
                if "base" in spec:
                    shutil.copytree(os.path.join(HERE, spec["base"]), case)
                shutil.copytree(os.path.join(HERE, name), case, dirs_exist_ok=True)
                if change is None:
                    label = "passes as written"
                elif "remove" in change:
                    label = change["name"]
                    os.remove(os.path.join(case, change["remove"]))
                else:
                    label = change["name"]
                    path = os.path.join(case, change["file"])
                    with open(path, "rb") as f:
                        text = f.read().decode("latin-1")
                    if change["old"] not in text:
                        failed += 1
                        print(f"FAIL {name}: {label}: the text to change is not in {change['file']}")
                        continue
                    with open(path, "wb") as f:
                        f.write(text.replace(change["old"], change["new"]).encode("latin-1"))
                status, output = run(spec["command"], case)
            if change is None:
                good = status == 0 and spec["good"] in output
            else:
                good = status != 0 and change["expect"] in output
            if good:
                passed += 1
                print(f"PASS {name}: {label}")
            else:
                failed += 1
                print(f"FAIL {name}: {label}: exit {status}\n{output}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
