#!/usr/bin/env python3
# Stage stamps by content

import argparse
import hashlib
import os
import subprocess
import sys

SKIPPED_NAMES = {"__pycache__"}
SHOWN_REASONS = 6


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name files inside the checkout relative to it, so that a stamp holds when
# the checkout and its build folder are moved together.
def key_of(path):
    full = os.path.abspath(path)
    here = os.getcwd()
    if os.path.commonpath([full, here]) == here:
        return os.path.relpath(full, here)
    return full


def skipped(name):
    return name.startswith(".") or name in SKIPPED_NAMES


def hash_inputs(inputs):
    hashes = {}
    missing = []
    for path in inputs:
        if os.path.isdir(path):
            files = []
            for folder, subfolders, names in os.walk(path):
                subfolders[:] = sorted(name for name in subfolders if not skipped(name))
                files += [os.path.join(folder, name) for name in sorted(names) if not skipped(name)]
        else:
            files = [path]
        for file in files:
            try:
                hashes[key_of(file)] = file_hash(file)
            except OSError:
                missing.append(key_of(file))
    return hashes, missing


def read_stamp(path):
    hashes = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            digest, separator, key = line[:64], line[64:66], line[66:]
            if separator != "  " or not key or len(digest) != 64 or any(c not in "0123456789abcdef" for c in digest):
                raise ValueError(f"line {number} is not a hash and a file name")
            hashes[key] = digest
    return hashes


def write_stamp(path, stage, hashes):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    temporary = path + ".tmp"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(f"# {stage} inputs\n")
        for key in sorted(hashes):
            handle.write(f"{hashes[key]}  {key}\n")
    os.replace(temporary, path)


def reasons_to_rerun(stamp, hashes, missing, outputs):
    reasons = [f"{key} is missing" for key in missing]
    reasons += [f"{key} is missing" for key in map(key_of, outputs) if not os.path.isfile(key)]
    try:
        stamped = read_stamp(stamp)
    except FileNotFoundError:
        return reasons + [f"no stamp {stamp}"]
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return reasons + [f"stamp {stamp} is unreadable ({error})"]
    for key in sorted(hashes):
        if key not in stamped:
            reasons.append(f"{key} is a new input")
        elif stamped[key] != hashes[key]:
            reasons.append(f"{key} changed")
    reasons += [f"{key} is no longer an input" for key in sorted(stamped) if key not in hashes and key not in missing]
    return reasons


def joined(reasons):
    shown = reasons[:SHOWN_REASONS]
    if len(reasons) > SHOWN_REASONS:
        shown.append(f"{len(reasons) - SHOWN_REASONS} more")
    return ", ".join(shown)


def main():
    arguments = sys.argv[1:]
    command = []
    if "--" in arguments:
        split = arguments.index("--")
        arguments, command = arguments[:split], arguments[split + 1:]
    parser = argparse.ArgumentParser(description="Run a stage when the content of its inputs differs from its stamp.",
                                     usage="%(prog)s [--check] [--output FILE]... STAGE STAMP INPUT... [-- COMMAND...]")
    parser.add_argument("stage")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="+", help="files or folders that the stage reads")
    parser.add_argument("--output", action="append", default=[], help="a file that the stage writes")
    parser.add_argument("--check", action="store_true", help="print the decision and run nothing")
    options = parser.parse_intermixed_args(arguments)
    if not options.check and not command:
        parser.error("no command after --")
    stage = options.stage

    # Compare the inputs with the stamp
    hashes, missing = hash_inputs(options.inputs)
    reasons = reasons_to_rerun(options.stamp, hashes, missing, options.output)
    if not reasons:
        print(f"{stage}: inputs unchanged since the last run (stamp {options.stamp}), kept", flush=True)
        return 0
    print(f"{stage}: {joined(reasons)}, rerunning", flush=True)
    if options.check:
        return 0

    # Remove the old stamp first, because a failed run can leave part of its
    # outputs behind, and the old stamp would keep them if the inputs went back.
    if os.path.exists(options.stamp):
        os.remove(options.stamp)

    # Run the stage
    try:
        status = subprocess.call(command, close_fds=False)
    except KeyboardInterrupt:
        status = 130
    except OSError as error:
        print(f"{stage}: FAIL cannot run {command[0]} ({error})", flush=True)
        return 1
    if status != 0:
        print(f"{stage}: failed with status {status}, no stamp written", flush=True)
        return status

    # Stamp what the stage read
    # An input edited while the stage ran leaves no stamp, so that the next
    # run redoes the stage on the edited file.
    after, missing_after = hash_inputs(options.inputs)
    if missing or missing_after:
        print(f"{stage}: {joined(sorted(set(missing + missing_after)))} missing, no stamp written", flush=True)
        return 0
    edited = [key for key in sorted(set(hashes) | set(after)) if hashes.get(key) != after.get(key)]
    if edited:
        print(f"{stage}: {joined(edited)} changed while the stage ran, no stamp written", flush=True)
        return 0
    write_stamp(options.stamp, stage, hashes)
    print(f"{stage}: stamp written ({options.stamp})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
