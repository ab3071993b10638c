#!/usr/bin/env python3
"""Keeps make's view of the sources by content across checkouts of one build cache.

A fresh checkout gives every file the time of the checkout, which is newer than every result in build/, so make would
redo both levels from synthesis. 'restore' gives each tracked file whose content equals the content recorded in the
cache the time it had then, so that only the stages behind a changed file are redone. 'save' records the present
checkout. Each is run at the start of a flow target, restore first.
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True, capture_output=True).stdout
    return [name for name in listing.decode().split("\0") if name and os.path.isfile(os.path.join(root, name))]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def restore(root, stamps_path):
    if not os.path.exists(stamps_path):
        print(f"source stamps: no {stamps_path}, every source keeps its checkout time")
        return 0
    with open(stamps_path) as handle:
        stamps = json.load(handle)
    restored = changed = new = 0
    for name in tracked_files(root):
        path = os.path.join(root, name)
        entry = stamps.get(name)
        if entry is None:
            new += 1
        elif entry["sha256"] == digest(path):
            os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
            restored += 1
        else:
            changed += 1
    print(f"source stamps: {restored} restored, {changed} changed, {new} new since the cache was built")
    return 0


def save(root, stamps_path):
    stamps = {}
    for name in tracked_files(root):
        path = os.path.join(root, name)
        stamps[name] = {"sha256": digest(path), "mtime_ns": os.stat(path).st_mtime_ns}
    os.makedirs(os.path.dirname(stamps_path) or ".", exist_ok=True)
    with open(stamps_path + ".tmp", "w") as handle:
        json.dump(stamps, handle, indent=0, sort_keys=True)
    os.replace(stamps_path + ".tmp", stamps_path)
    print(f"source stamps: {len(stamps)} files recorded in {stamps_path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["restore", "save"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--stamps", default="build/source_stamps.json")
    args = parser.parse_args()
    action = restore if args.action == "restore" else save
    return action(args.root, args.stamps)


if __name__ == "__main__":
    sys.exit(main())
