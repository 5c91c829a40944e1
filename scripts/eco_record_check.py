#!/usr/bin/env python3
# Revision 2 record against the 1.3 record

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

KEYS = ["openroad", "opensta", "yosys", "klayout", "kit_files_sha256", "instances", "instances_sha256",
        "gds_bytes", "gds_sha256"]


def fail_now(message):
    print(f"FAIL eco-record-check: {message}", flush=True)
    sys.exit(1)


def read_record(path):
    if not path.is_file():
        fail_now(f"no record {path}")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in KEYS or not value or key in values:
            fail_now(f"{path} line {number} is not a record line: {line!r}")
        values[key] = value
    missing = [key for key in KEYS if key not in values]
    if missing:
        fail_now(f"{path} lacks {' '.join(missing)}")
    return values


def change_line(record, case_path, work):
    keys = [line.strip() for line in case_path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(keys) != 1 or keys[0] not in KEYS:
        fail_now(f"{case_path} must name one record key")
    key = keys[0]

    # Change the last character of that line in a copy
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "record.txt"
    shutil.copyfile(record, copy)
    lines = copy.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith(key + " "):
            last = line[-1]
            lines[index] = line[:-1] + ("1" if last == "0" else "0")
            print(f"eco_record_check: case changed the last character of {key} from {last} to {lines[index][-1]} "
                  f"in {copy}", flush=True)
            break
    else:
        fail_now(f"{record} has no {key} line")
    copy.write_text("\n".join(lines) + "\n")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", type=Path, default=Path("build/eco/base/record.txt"))
    parser.add_argument("--expected", type=Path, default=Path("runs/base_release_1_3.txt"))
    parser.add_argument("--gds", type=Path, default=Path("build/eco/flow/final.gds"))
    parser.add_argument("--database", type=Path, default=Path("build/eco/flow/final.odb"))
    parser.add_argument("--base-database", type=Path, default=Path("build/flow/final.odb"))
    parser.add_argument("--case", type=Path)
    parser.add_argument("--work", type=Path, default=Path("build/record_check"))
    arguments = parser.parse_args()
    record = arguments.record

    # Refuse a record older than the block that it describes
    if not record.is_file():
        fail_now(f"no record {record}; make eco-instances writes it")
    for path in (arguments.database, arguments.gds, arguments.base_database):
        if not path.is_file():
            fail_now(f"no {path}")
        if path.stat().st_mtime > record.stat().st_mtime:
            fail_now(f"{record} is older than {path}; make eco-instances rewrites it")
    if arguments.case:
        record = change_line(record, arguments.case, arguments.work)

    print(f"eco_record_check: reading {record} and {arguments.expected}", flush=True)
    current = read_record(record)
    expected = read_record(arguments.expected)
    problems = 0

    # Check that the record's GDS lines describe the GDS on disk
    print(f"eco_record_check: checksumming {arguments.gds}", flush=True)
    digest = hashlib.sha256()
    with open(arguments.gds, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    on_disk = {"gds_bytes": str(os.path.getsize(arguments.gds)), "gds_sha256": digest.hexdigest()}
    for key, value in on_disk.items():
        if current[key] != value:
            print(f"FAIL eco-record-check: {key} of {record} is {current[key]}, and {arguments.gds} gives {value}",
                  flush=True)
            problems += 1

    # Compare every line with the 1.3 record
    for key in KEYS:
        if current[key] != expected[key]:
            print(f"FAIL eco-record-check: {key} differs from {arguments.expected}: {current[key]} against "
                  f"{expected[key]}", flush=True)
            problems += 1
    if not problems and record.read_bytes() != arguments.expected.read_bytes():
        print(f"FAIL eco-record-check: {record} holds the same values in another order or spacing", flush=True)
        problems += 1

    if problems:
        fail_now(f"{problems} problems in {record} against {arguments.expected}")
    print(f"PASS eco-record-check: all {len(KEYS)} lines of {record} equal {arguments.expected}, tool versions, "
          f"instance checksum and the checksum of {arguments.gds} included", flush=True)


if __name__ == "__main__":
    main()
