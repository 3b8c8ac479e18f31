import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
parser.add_argument("--handoff", required=True)
parser.add_argument("--run", default="not named")
parser.add_argument("--source", action="append", default=[], help="a database that the files come from")
parser.add_argument("--notes", action="append", default=[], help="a log whose lines on the layout go into the manifest")
parser.add_argument("files", nargs="+")
args = parser.parse_args()


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", "--no-optional-locks", *words], check=True, capture_output=True, text=True).stdout.rstrip("\n")


missing = [path for path in args.files + args.source if not os.path.isfile(path)]
if missing:
    sys.exit("missing: " + ", ".join(missing))

commit = git("rev-parse", "HEAD")
changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
print("Uxbridge-COTDR hand-off to chip integration")
print(f"commit      {commit}")
print(f"local       {', '.join(changes) if changes else 'no uncommitted changes to tracked files'}")
print(f"runs        {args.run}")
print(f"written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
print()
print("sources")
for path in args.source:
    modified = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    print(f"  {checksum(path)}  {os.path.getsize(path):>11}  {modified:%Y-%m-%d %H:%M}  {os.path.relpath(path)}")
print()
print("files")
for path in args.files:
    print(f"  {checksum(path)}  {os.path.getsize(path):>11}  {os.path.relpath(path, args.handoff)}")

notes = []
for log in args.notes:
    with open(log) as lines:
        notes += [line.rstrip() for line in lines if line.startswith(("outside the outline", "tone_channel in"))]
if notes:
    print()
    print("layout")
    for line in notes:
        print(f"  {line}")
