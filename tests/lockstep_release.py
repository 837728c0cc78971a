#!/usr/bin/env python3
# Released RTL under renamed modules

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True, help="commit of the release")
parser.add_argument("--design", default="designs/rpo_top.json", help="design file at that commit")
parser.add_argument("--partition", default="designs/rpo_strip.json", help="partition design file at that commit")
parser.add_argument("--prefix", required=True, help="prefix that replaces rpo_ in module names")
parser.add_argument("--out", required=True, help="output folder, in the build folder")
parser.add_argument("--take", action="append", default=[], metavar="PATH@COMMIT",
                    help="take this source from a later commit, for a rule changed since the release")
args = parser.parse_args()

KEPT = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "sg13g2_slgcp_1")


def say(text):
    print(f"lockstep: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def git(*words):
    try:
        result = subprocess.run(["git", *words], capture_output=True, text=True)
    except OSError as error:
        fail(f"git can't run: {error}")
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    return result.stdout


def code_only(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Refuse a missing git or commit
if shutil.which("git") is None:
    fail("git is not installed")
git("rev-parse", "--git-dir")
found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}"],
                       capture_output=True, text=True)
commit = found.stdout.strip()
if found.returncode != 0 or not re.fullmatch(r"[0-9a-f]{40}", commit):
    fail(f"commit {args.commit} is not in this repository")
say(f"release commit {args.commit} is {commit}")

# List the release's files from its design file
try:
    design = json.loads(git("show", f"{commit}:{args.design}"))
    partition = json.loads(git("show", f"{commit}:{args.partition}"))
except json.JSONDecodeError as error:
    fail(f"unreadable design file at {args.commit}: {error}")
sources = list(design.get("files", []))
if not sources:
    fail(f"{args.design} at {args.commit} lists no files")
missing = sorted(set(partition.get("files", [])) - set(sources))
if missing:
    fail(f"partition files outside the top's list: {' '.join(missing)}")
headers = []
for folder in design.get("inc", []):
    for path in git("ls-tree", "--name-only", commit, f"{folder}/").split():
        if path.endswith((".vh", ".svh")):
            headers.append(path)
say(f"{len(sources)} sources and {len(headers)} include files from {args.design}")

texts = {path: git("show", f"{commit}:{path}") for path in sources + headers}

# Take the sources of changed rules from their commits
for item in args.take:
    path, _, later = item.partition("@")
    if path not in sources or not later:
        fail(f"--take {item} names no source of the release at a commit")
    texts[path] = git("show", f"{later}:{path}")
    say(f"{path} taken from commit {later}")

# Collect the modules that the release defines
defined = {}
for path in sources:
    for name in re.findall(r"^\s*module\s+(\w+)", code_only(texts[path]), flags=re.M):
        if name in defined:
            fail(f"module {name} defined in {defined[name]} and {path}")
        defined[name] = path
if not defined:
    fail("no module definitions found")
strange = sorted(name for name in defined if not name.startswith("rpo_"))
if strange:
    fail(f"modules without the rpo_ prefix: {' '.join(strange)}")
renamed = {name: args.prefix + name[len("rpo_"):] for name in defined}
clash = sorted(set(renamed.values()) & set(defined))
if clash:
    fail(f"new names clash with release names: {' '.join(clash)}")

# Rename every definition and instantiation by whole word
pattern = re.compile(r"\b(" + "|".join(sorted(defined, key=len, reverse=True)) + r")\b")
os.makedirs(os.path.join(args.out, "rtl"), exist_ok=True)
listed = []
uses = 0
for path in sources + headers:
    text = texts[path]
    new = pattern.sub(lambda match: renamed[match.group(1)], text)
    left = pattern.findall(code_only(new))
    if left:
        fail(f"{path} still names {' '.join(sorted(set(left)))}")
    for cell in KEPT:
        if text.count(cell) != new.count(cell):
            fail(f"{path}: the count of {cell} changed")
    if re.findall(r'`include\s+"[^"]*"', text) != re.findall(r'`include\s+"[^"]*"', new):
        fail(f"{path}: an include line changed")
    if re.findall(r"`\w+", code_only(text)) != re.findall(r"`\w+", code_only(new)):
        fail(f"{path}: a directive or define changed")
    uses += len(pattern.findall(code_only(text)))
    target = os.path.join(args.out, "rtl", os.path.basename(path))
    with open(target, "w") as handle:
        handle.write(new)
    if path in sources:
        listed.append(target)

# Check that every new name is defined once
merged = code_only("\n".join(open(path).read() for path in listed))
for name, new_name in sorted(renamed.items()):
    definitions = len(re.findall(rf"^\s*module\s+{new_name}\b", merged, flags=re.M))
    if definitions != 1:
        fail(f"{new_name} is defined {definitions} times")
instances = uses - len(defined)
if instances <= 0:
    fail("no instantiation of a release module was renamed")

# Write the file list and the map
with open(os.path.join(args.out, "files.f"), "w") as handle:
    handle.write("".join(path + "\n" for path in listed))
with open(os.path.join(args.out, "modules.txt"), "w") as handle:
    handle.write(f"commit {commit}\n")
    handle.write("".join(f"{name} {renamed[name]}\n" for name in sorted(renamed)))
say(f"{len(defined)} modules renamed rpo_* to {args.prefix}*, {instances} instantiations, "
    f"{len(listed)} files in {args.out}/rtl")
