#!/usr/bin/env python3
# ============================================================================
# check_layout_once.py  Layout results unchanged through a sign-off run
# ============================================================================
#
# Run as: check_layout_once.py record|check RECORD
#             --level NAME RESULTS [VIEWS] [--level ...]

import argparse
import hashlib
import os
import sys
import time

STAGES = ("1_synth.odb", "2_floorplan.odb", "3_place.odb", "4_cts.odb",
          "5_route.odb", "6_final.odb", "6_final.gds")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def date(mtime_ns):
    seconds, fraction = divmod(mtime_ns, 10**9)
    return time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(seconds)) + f".{fraction:09d}"


# Every database of the results folder, the final files beside it and
# every file of the views folder
def level_files(results, views):
    names = sorted(name for name in os.listdir(results)
                   if name.endswith(".odb") or name.startswith("6_final."))
    files = [os.path.join(results, name) for name in names]
    if views:
        files += sorted(os.path.join(views, name) for name in os.listdir(views)
                        if os.path.isfile(os.path.join(views, name)))
    return files


def read_level(name, folders, errors):
    results = folders[0]
    views = folders[1] if len(folders) > 1 else None
    entries = {}
    for folder in folders:
        if not os.path.isdir(folder):
            errors.append(f"{name}: no folder {folder}")
            return entries
    for stage in STAGES:
        if not os.path.isfile(os.path.join(results, stage)):
            errors.append(f"{name}: {os.path.join(results, stage)} is missing")
    for path in level_files(results, views):
        entries[path] = (md5(path), os.stat(path).st_mtime_ns)
    return entries


# Each stage result must be no older than the one before it. A stage that
# ran again after the later ones stands out here even where its contents
# came out the same.
def check_order(name, results, entries, errors):
    previous = None
    for stage in STAGES:
        path = os.path.join(results, stage)
        if path not in entries:
            continue
        if previous and entries[path][1] < entries[previous][1]:
            errors.append(f"{name}: {path} ({date(entries[path][1])}) is older than "
                          f"{os.path.basename(previous)} ({date(entries[previous][1])})")
        previous = path


def write_record(path, levels):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        for name, entries in levels.items():
            for file, (digest, mtime_ns) in entries.items():
                stream.write(f"{name} {digest} {mtime_ns} {file}\n")


def read_record(path):
    recorded = {}
    for line in open(path):
        name, digest, mtime_ns, file = line.rstrip("\n").split(" ", 3)
        recorded.setdefault(name, {})[file] = (digest, int(mtime_ns))
    return recorded


def compare(name, recorded, entries, errors):
    for file, (digest, mtime_ns) in recorded.items():
        if file not in entries:
            errors.append(f"{name}: {file} was removed")
        elif entries[file][0] != digest:
            errors.append(f"{name}: {file} changed ({date(entries[file][1])})")
        elif entries[file][1] != mtime_ns:
            errors.append(f"{name}: {file} was written again with the same contents "
                          f"({date(mtime_ns)}, now {date(entries[file][1])})")
    for file in entries:
        if file not in recorded:
            errors.append(f"{name}: {file} is new")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("record", "check"))
    parser.add_argument("record")
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar=("NAME", "FOLDER"), help="name, results folder and views folder")
    args = parser.parse_args()

    errors = []
    levels = {}
    for name, *folders in args.level:
        if not folders or len(folders) > 2:
            parser.error(f"--level {name} takes a results folder and a views folder")
        levels[name] = read_level(name, folders, errors)
        check_order(name, folders[0], levels[name], errors)

    if args.mode == "record":
        write_record(args.record, levels)
        print(f"layout record: {args.record}")
        for name, entries in levels.items():
            for file, (digest, mtime_ns) in entries.items():
                print(f"{name:12s} {digest}  {date(mtime_ns)}  {file}")
    else:
        if not os.path.isfile(args.record):
            errors.append(f"no layout record {args.record}")
        else:
            recorded = read_record(args.record)
            for name, entries in levels.items():
                if name not in recorded:
                    errors.append(f"{name}: not in {args.record}")
                    continue
                compare(name, recorded[name], entries, errors)
                print(f"{name}: {len(entries)} files against {args.record}")

    for error in errors:
        print(f"error: {error}")
    print(f"LAYOUT ONCE {args.mode.upper()} {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
