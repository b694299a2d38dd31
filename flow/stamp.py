#!/usr/bin/env python3
"""Content stamps for the flow stages: a stage reruns only when what it reads has changed."""
import argparse
import hashlib
import pathlib
import sys


def config_section(path, name):
    # Lines of the common section and of the named section of flow/config.mk.
    keep = []
    section = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("# ") and line[2:].strip().isidentifier():
            section = line[2:].strip()
            continue
        if section in ("common", name):
            keep.append(line)
    return "\n".join(keep)


def digest(args):
    sha = hashlib.sha256()
    sha.update(config_section(args.config, args.stage).encode())
    for setting in args.setting:
        sha.update(b"\0setting\0" + setting.encode())
    for name in args.inputs:
        path = pathlib.Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for item in files:
            sha.update(b"\0file\0" + str(item).encode() + b"\0")
            sha.update(item.read_bytes())
    if args.after:
        sha.update(b"\0after\0" + pathlib.Path(args.after).read_bytes())
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["check", "write"])
parser.add_argument("stage")
parser.add_argument("--dir", required=True, help="folder of the stamps")
parser.add_argument("--config", required=True)
parser.add_argument("--after", help="stamp of the stage before")
parser.add_argument("--output", action="append", default=[], help="database the stage must leave")
parser.add_argument("--setting", action="append", default=[])
parser.add_argument("inputs", nargs="*")
args = parser.parse_intermixed_args()

stamp = pathlib.Path(args.dir) / f"{args.stage}.sha256"
value = digest(args)
if args.action == "write":
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")
    sys.exit(0)

missing = [o for o in args.output if not pathlib.Path(o).exists()]
if stamp.exists() and stamp.read_text().strip() == value and not missing:
    print(f"{args.stage}: inputs unchanged, database kept")
    sys.exit(0)
sys.exit(1)
