"""Compare what a repeated stage wrote with the build's own outputs of that stage."""

import argparse
import difflib
import filecmp
import os
import subprocess
import sys

SKIPPED_SUFFIXES = (".log", ".png", ".new")
SKIPPED_NAMES = {"runtimes.txt", "compare.rpt"}
# lines that carry the time of the run, not its result
STAMPS = {".spef": "*DATE "}

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--repeat", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--skip", nargs="*", default=[])
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()


def outputs(folder):
    found = []
    for root, dirs, files in os.walk(folder):
        dirs[:] = sorted(d for d in dirs if d != "compare")
        for name in sorted(files):
            path = os.path.relpath(os.path.join(root, name), folder)
            if path in args.skip or name in SKIPPED_NAMES or name.endswith(SKIPPED_SUFFIXES):
                continue
            found.append(path)
    return found


def first_difference(old, new, stamp=None):
    with open(old, errors="replace") as file:
        old_lines = [line for line in file if not (stamp and line.startswith(stamp))]
    with open(new, errors="replace") as file:
        new_lines = [line for line in file if not (stamp and line.startswith(stamp))]
    diff = list(difflib.unified_diff(old_lines, new_lines, "build", "repeat", n=0))
    changed = sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))
    return changed, [line.rstrip("\n")[:160] for line in diff[2:8]]


def write_def(odb, path):
    script = path + ".tcl"
    with open(script, "w") as file:
        file.write(f"read_db {odb}\nwrite_def {path}\n")
    result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        print(result.stdout[-2000:])
        raise SystemExit(f"repeat: could not write the DEF of {odb}")


compare_folder = os.path.join(args.repeat, "compare")
os.makedirs(compare_folder, exist_ok=True)
files = outputs(args.repeat)
if not files:
    print(f"FAIL {args.stage}: the repeated stage wrote nothing to compare")
    sys.exit(1)

failures = 0
for path in files:
    old = os.path.join(args.build, path)
    new = os.path.join(args.repeat, path)
    if not os.path.exists(old):
        print(f"differs  {path}: not in the build")
        failures += 1
        continue
    if filecmp.cmp(old, new, shallow=False):
        print(f"same     {path}")
        continue
    stamp = STAMPS.get(os.path.splitext(path)[1])
    if stamp:
        changed, lines = first_difference(old, new, stamp)
        if changed == 0:
            print(f"same     {path}: only the {stamp.strip()} line differs")
            continue
    note = ""
    if path.endswith(".odb"):
        stem = os.path.join(compare_folder, path.replace("/", "_"))
        write_def(os.path.abspath(old), stem + ".build.def")
        write_def(os.path.abspath(new), stem + ".repeat.def")
        old, new = stem + ".build.def", stem + ".repeat.def"
        if filecmp.cmp(old, new, shallow=False):
            print(f"same     {path}: the bytes differ, the DEF text is the same")
            continue
        note = " (as DEF)"
    changed, lines = first_difference(old, new)
    print(f"differs  {path}{note}: {changed} lines")
    for line in lines:
        print(f"           {line}")
    failures += 1

verdict = "PASS" if failures == 0 else "FAIL"
print(f"{verdict} {args.stage}: {len(files) - failures} of {len(files)} outputs the same")
sys.exit(0 if failures == 0 else 1)
