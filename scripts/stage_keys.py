#!/usr/bin/env python3
# ============================================================================
# stage_keys.py : content keys of a level's flow stages
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

STAGES = {1: "synth", 2: "floorplan", 3: "place", 4: "cts", 5: "route", 6: "finish"}

# Results that carry no stage number
UNNUMBERED = {
    "clock_period.txt": 1,
    "mem.json": 1,
    "route.guide": 5,
    "updated_clks.sdc": 4,
    "link_insertion.txt": 4,
    "scan_chains.txt": 3,
}

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SIGNOFF_SDC = Path("/opt/signoff/sdc.tcl")


def fail(message):
    print(f"STAGE KEYS FAIL  {message}")
    sys.exit(1)


def file_digest(path, spef_dates=True):
    if str(path).endswith(".gds"):
        return gds_digest(path)
    if not spef_dates and str(path).endswith(".spef"):
        return spef_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The stream writer stamps the library and every structure with the time
# of writing, so a GDS written again from the same layout would change the
# key. The dates of BGNLIB and BGNSTR are left out.
GDS_DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            fail(f"{path}: broken GDS record at byte {position}")
        if data[position + 2] in GDS_DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        if data[position + 2] == 0x04:
            break
        position += length
    else:
        fail(f"{path}: GDS ends without ENDLIB")
    return hashlib.sha256(data).hexdigest()


# A SPEF names the time of its extraction in its header, which a step's
# key may leave out.
def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for number, line in enumerate(stream):
            if number < 20 and line.startswith(b"*DATE "):
                continue
            digest.update(line)
    return digest.hexdigest()


def tool_output(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        fail(f"{' '.join(command)} exited with {result.returncode}")
    return result.stdout + result.stderr


# The tools, the flow's own scripts and the platform's settings. The cell
# libraries come with the platform install and are not hashed.
def tools_key():
    digest = hashlib.sha256()
    digest.update(tool_output(["openroad", "-version"]).encode())
    digest.update(tool_output(["yosys", "-V"]).encode())
    platform = FLOW_HOME / "platforms/asap7"
    flow_files = [FLOW_HOME / "Makefile", SIGNOFF_SDC]
    flow_files += sorted(p for p in (FLOW_HOME / "scripts").rglob("*") if p.is_file())
    flow_files += sorted(p for p in platform.iterdir() if p.is_file())
    for path in flow_files:
        if not path.is_file():
            fail(f"missing tool file {path}")
        digest.update(str(path.relative_to(path.anchor)).encode())
        digest.update(file_digest(path).encode())
    return digest.hexdigest()


# Lines of ORFS's print target: "STAGE_FILES_3: file file ..."
def read_stage_files(stream):
    files = {}
    for line in stream:
        line = line.strip()
        if not line:
            continue
        match = re.match(r"STAGE_FILES_(\d+):(.*)$", line)
        if not match:
            fail(f"unparsed line from the flow: {line}")
        files[int(match.group(1))] = match.group(2).split()
    missing = [number for number in STAGES if number not in files]
    if missing:
        fail(f"no file list for stage {', '.join(str(number) for number in missing)}")
    return files


# A stage whose input is missing, and every stage after it, has no key and
# is built again. The flow then stops on the missing file itself.
def stage_keys(files, cores, extra):
    keys = {}
    missing = {}
    previous = hashlib.sha256(f"threads {cores}\n{extra}\n{tools_key()}".encode()).hexdigest()
    for number, name in STAGES.items():
        digest = hashlib.sha256(f"{previous}\n{number} {name}\n".encode())
        for path in sorted(set(files[number])):
            if previous is None:
                break
            if not os.path.isfile(path):
                missing[number] = path
                previous = None
                break
            digest.update(f"{os.path.basename(path)} {file_digest(path)}\n".encode())
        keys[number] = previous = None if previous is None else digest.hexdigest()
    return keys, missing


def stage_of(name):
    if name in UNNUMBERED:
        return UNNUMBERED[name]
    match = re.match(r"(\d)_", name)
    return int(match.group(1)) if match else None


class Work:
    def __init__(self, work, design):
        self.root = Path(work)
        self.results = self.root / "results/asap7" / design / "base"
        self.folders = [self.results, self.root / "logs/asap7" / design / "base",
                        self.root / "reports/asap7" / design / "base"]
        self.stamps = self.root / "stamps"

    def outputs(self, number):
        found = []
        for folder in self.folders:
            if folder.is_dir():
                found += [p for p in folder.iterdir() if p.is_file() and stage_of(p.name) == number]
        return found

    def stamp(self, number):
        path = self.stamps / f"{number}_{STAGES[number]}.key"
        return path.read_text().strip() if path.is_file() else None


def check(args, keys, missing):
    work = Work(args.work, args.design)
    first_stale = None
    for number, name in STAGES.items():
        stamp = work.stamp(number)
        results = [p for p in work.outputs(number) if p.parent == work.results]
        if keys[number] is not None and stamp == keys[number] and results:
            print(f"stage {number} {name:9s} kept, key {keys[number][:12]}")
            continue
        if keys[number] is None:
            reason = f"no key, {missing[number]} is missing" if number in missing else "no key"
        else:
            reason = "no key" if stamp is None else "no results" if not results else "key changed"
        print(f"stage {number} {name:9s} built again ({reason})")
        first_stale = number
        break

    if first_stale is not None:
        for number in range(first_stale, max(STAGES) + 1):
            for path in work.outputs(number):
                path.unlink()
            stamp = work.stamps / f"{number}_{STAGES[number]}.key"
            if stamp.exists():
                stamp.unlink()

    # Kept results must look newer than the fresh checkout to make.
    now = time.time()
    objects = work.root / "objects"
    if objects.is_dir():
        for path in objects.rglob("*"):
            os.utime(path, (now - 10, now - 10), follow_symlinks=False)
    for number in STAGES:
        if first_stale is not None and number >= first_stale:
            break
        for path in work.outputs(number):
            os.utime(path, (now, now))


# Exit 0 when a stage's results carry the key of its present inputs, so
# that the flow is not called for it at all. The flow's stream step always
# runs again when called, and would write a new GDS.
def kept(args, keys):
    work = Work(args.work, args.design)
    number = args.stage
    results = [p for p in work.outputs(number) if p.parent == work.results]
    if keys[number] is None or work.stamp(number) != keys[number] or not results:
        sys.exit(1)


def record(args, keys, missing):
    work = Work(args.work, args.design)
    number = args.stage
    if keys[number] is None:
        fail(f"stage {number} {STAGES[number]} has no key: {missing.get(number, 'an earlier input')} is missing")
    results = [p for p in work.outputs(number) if p.parent == work.results]
    if not results:
        fail(f"stage {number} {STAGES[number]} has no results in {work.results}")
    if number > 1 and work.stamp(number - 1) != keys[number - 1]:
        fail(f"stage {number - 1} {STAGES[number - 1]} has no key of these inputs, so stage {number} cannot take one")
    work.stamps.mkdir(parents=True, exist_ok=True)
    (work.stamps / f"{number}_{STAGES[number]}.key").write_text(keys[number] + "\n")
    print(f"stage {number} {STAGES[number]:9s} key {keys[number][:12]}")


# A step outside the flow's stages, such as the views, keyed on its own
# input files
def step_key(settings, inputs, spef_dates=True):
    digest = hashlib.sha256(f"{settings}\n{tools_key()}\n".encode())
    for path in inputs:
        if not os.path.isfile(path):
            return None, f"{path} does not exist"
        digest.update(f"{os.path.basename(path)} {file_digest(path, spef_dates)}\n".encode())
    return digest.hexdigest(), None


def step(args):
    key, missing = step_key(args.settings, args.inputs, not args.undated_spef)
    stamp = Path(args.stamp)
    if args.action == "stamp":
        if key is None:
            fail(missing)
        stamp.write_text(key + "\n")
        print(f"{stamp.name}: key {key[:12]}")
        return
    if key is not None and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"{stamp.name}: kept, key {key[:12]}")
        return
    print(f"{stamp.name}: built again ({missing or 'no key' if not stamp.is_file() else missing or 'inputs changed'})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "kept", "record", "fresh", "stamp"])
    parser.add_argument("--work")
    parser.add_argument("--design")
    parser.add_argument("--cores")
    parser.add_argument("--settings", default="", help="make settings outside the files")
    parser.add_argument("--stage", type=int, choices=sorted(STAGES))
    parser.add_argument("--stamp", help="key file of a step")
    parser.add_argument("--undated-spef", action="store_true", help="leave out the date line of SPEF inputs")
    parser.add_argument("inputs", nargs="*", help="input files of a step")
    args = parser.parse_intermixed_args()

    if args.action in ("fresh", "stamp"):
        if not args.stamp:
            fail(f"{args.action} needs --stamp")
        step(args)
        return
    if not (args.work and args.design and args.cores):
        fail(f"{args.action} needs --work, --design and --cores")
    if args.action in ("kept", "record") and args.stage is None:
        fail(f"{args.action} needs --stage")

    keys, missing = stage_keys(read_stage_files(sys.stdin), args.cores, args.settings)
    if args.action == "check":
        check(args, keys, missing)
    elif args.action == "kept":
        kept(args, keys)
    else:
        record(args, keys, missing)


if __name__ == "__main__":
    main()
