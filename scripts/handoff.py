# ----------------------------------------------------------------------------
# handoff.py  Gather the hand-off files with a manifest
# ----------------------------------------------------------------------------

import argparse
import hashlib
import shutil
import subprocess
import sys
import time
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Copy hand-off files and write their manifest")
parser.add_argument("folder", type=Path)
parser.add_argument("--run", required=True, help="name of the run that made the files")
parser.add_argument("files", nargs="+", help="DESTINATION=SOURCE pairs, destination relative to the folder")
arguments = parser.parse_args()

commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

# A missing source stops the hand-off, since a folder without it is incomplete
pairs = []
for entry in arguments.files:
    destination, _, source = entry.partition("=")
    if not source or not Path(source).is_file():
        sys.exit(f"handoff.py: missing source '{source or entry}'")
    pairs.append((destination, Path(source)))

if arguments.folder.exists():
    shutil.rmtree(arguments.folder)
rows = []
for destination, source in pairs:
    target = arguments.folder / destination
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(source, target)
    made = time.strftime("%Y-%m-%d %H:%M", time.gmtime(source.stat().st_mtime))
    rows.append((destination, sha256(target), made, str(source)))

width = max(len(row[0]) for row in rows)
with open(arguments.folder / "MANIFEST", "w") as manifest:
    manifest.write(f"TROUTDALE-CLCT hand-off, run {arguments.run}, commit {commit}\n")
    manifest.write("Written by scripts/handoff.py. Times are UTC.\n\n")
    manifest.write(f"{'File':<{width}}  {'SHA-256':<64}  {'Made':<16}  Source\n")
    for destination, checksum, made, source in rows:
        manifest.write(f"{destination:<{width}}  {checksum}  {made}  {source}\n")
print(f"{len(rows)} files in {arguments.folder}, manifest {arguments.folder / 'MANIFEST'}")
