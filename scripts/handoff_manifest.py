# ============================================================================
# handoff_manifest.py : sizes, sums and commit of the hand-off files
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="hand-off folder")
parser.add_argument("--inputs", nargs="*", default=[], help="project files that the views were built from")
args = parser.parse_args()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


commit = git("rev-parse", "HEAD").strip()
changed = git("status", "--porcelain", "--", *args.inputs).splitlines() if args.inputs else []

files = []
for root, _, names in os.walk(args.folder):
    for name in names:
        path = os.path.join(root, name)
        if os.path.relpath(path, args.folder) != "MANIFEST":
            files.append(path)
if not files:
    sys.exit(f"handoff_manifest FAIL {args.folder} holds no file")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


with open(os.path.join(args.folder, "MANIFEST"), "w") as manifest:
    manifest.write(f"commit       {commit}\n")
    if changed:
        manifest.write(f"uncommitted  {len(changed)} input files differ from the commit\n")
        for line in changed:
            manifest.write(f"             {line[:2].strip():2s} {line[3:]}\n")
    else:
        manifest.write("uncommitted  none of the input files\n")
    manifest.write("\n")
    for path in sorted(files):
        manifest.write(f"{os.path.getsize(path):12d}  {sha256(path)}  {os.path.relpath(path, args.folder)}\n")
print(f"handoff_manifest {len(files)} files in {args.folder}/MANIFEST, commit {commit[:7]}"
      f"{', ' + str(len(changed)) + ' inputs uncommitted' if changed else ''}")
