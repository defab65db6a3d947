#!/usr/bin/env python3
"""Every partition file that derivative R2 reads must equal C1's, byte for byte.

Exit 0 when every file matches, 1 when one differs, is missing or cannot be read.
"""
import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

PARTITIONS = ["fp_policer", "fp_packer"]
# the sign-off runs that judge the partitions of C1, and so of R2
RUNS = {"fp_policer": "fp_policer_c0", "fp_packer": "fp_packer_c1"}
COPIES = ["final.odb", "final.def", "final.gds", "final.lef", "final.spef"] + \
    [f"final_{corner}{kind}" for corner in ("ss", "tt", "ff") for kind in (".lib", "_ports.tcl")]
VIEWS = [f"final_{corner}{kind}" for corner in ("ss", "tt", "ff") for kind in (".lib", "_ports.tcl")] + ["final.gds"]
ABSTRACT = re.compile(r"(^|/)blocks/(fp_policer|fp_packer)\.lef$")
PARTITION_FILE = re.compile(r"(^|/)(fp_policer|fp_packer)/([^/]+)$")
STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")
# the configuration is always judged; views include the stages' stamps
GROUPS = ["abstracts", "copies", "views", "signed"]

hashes = {}


def sha256(path):
    """The file's sha256, or None when it cannot be read."""
    try:
        real = os.path.realpath(path)
        info = os.stat(real)
    except OSError:
        return None
    key = (real, info.st_size, info.st_mtime_ns)
    if key not in hashes:
        digest = hashlib.sha256()
        try:
            with open(real, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        except OSError:
            return None
        hashes[key] = digest.hexdigest()
    return hashes[key]


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, item, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")

    def compare(self, item, path, reference, label=""):
        """One line for a file held against C1's file of the same role."""
        found = sha256(path)
        expected = sha256(reference)
        name = f"{label} {path}" if label else path
        if expected is None:
            self.line(item, False, f"{name} sha256 {found or '-'}, but C1's {reference} is missing")
        elif found is None:
            self.line(item, False, f"{name} missing, C1's {reference} sha256 {expected}")
        elif found != expected:
            self.line(item, False, f"{name} sha256 {found} differs from C1's {reference} sha256 {expected}")
        elif same_file(path, reference):
            self.line(item, True, f"{name} sha256 {found}, C1's own file")
        else:
            self.line(item, True, f"{name} sha256 {found}, equal to C1's {reference}")


def read_config(verdicts, path):
    """The [[macro]] entries of the partitions, flattened to {key: value}, or None."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        verdicts.line("config", False, f"{path} cannot be read ({error.strerror})")
        return None
    except tomllib.TOMLDecodeError as error:
        verdicts.line("config", False, f"{path} cannot be parsed ({error})")
        return None
    entries = {}
    for macro in config.get("macro", []):
        name = macro.get("name")
        if name not in PARTITIONS:
            continue
        if name in entries:
            verdicts.line("config", False, f"{path} has two [[macro]] entries for {name}")
            continue
        flat = {}
        for key, value in macro.items():
            if isinstance(value, dict):
                for inner, item in value.items():
                    flat[f"{key}.{inner}"] = item
            else:
                flat[key] = value
        entries[name] = flat
    for name in PARTITIONS:
        if name not in entries:
            verdicts.line("config", False, f"{path} has no [[macro]] entry for {name}")
    return entries


def run_name(report):
    return os.path.basename(os.path.dirname(report))


def check_config(verdicts, r2_path, c1_path, reports=True):
    r2 = read_config(verdicts, r2_path)
    c1 = read_config(verdicts, c1_path)
    if r2 is None or c1 is None:
        return c1 or {}
    for name in PARTITIONS:
        if name not in r2 or name not in c1:
            continue
        for key in sorted(set(r2[name]) | set(c1[name])):
            if key == "name":
                continue
            label = f"{name} {key}"
            if key not in r2[name]:
                verdicts.line("config", False, f"{r2_path} gives {name} no {key}, C1 has {c1[name][key]}")
                continue
            if key not in c1[name]:
                verdicts.line("config", False, f"{r2_path} gives {name} a {key} ({r2[name][key]}) that C1 has not")
                continue
            r2_value = r2[name][key]
            c1_value = c1[name][key]
            if not isinstance(r2_value, str) or not isinstance(c1_value, str):
                verdicts.line("config", r2_value == c1_value, f"{label} {r2_value}, C1 {c1_value}")
                continue
            if key == "report":
                runs = (run_name(r2_value), run_name(c1_value))
                if runs != (RUNS[name], RUNS[name]):
                    verdicts.line("config", False, f"{label} {r2_value} names the run {runs[0]}, C1's {c1_value} "
                                  f"the run {runs[1]}, both must name {RUNS[name]}")
                    continue
                # A report exists only after a whole run, so without the signed group its path alone is held.
                if not reports:
                    verdicts.line("config", r2_value == c1_value, f"{label} {r2_value}, C1 {c1_value}, the run "
                                  f"{RUNS[name]}; the report itself is judged with the signed group")
                    continue
            verdicts.compare("config", r2_value, c1_value, label)
    return c1


def check_abstracts(verdicts, r2_root, c1_root):
    reference = os.path.join(c1_root, "fernleaf_pol", "blocks")
    names = {os.path.basename(path) for path in glob.glob(os.path.join(reference, "*.lef"))}
    names |= {f"{name}.lef" for name in PARTITIONS}
    for level_folder in (os.path.join(r2_root, "flow", "fernleaf_pol"), os.path.join(r2_root, "fernleaf_pol")):
        folder = os.path.join(level_folder, "blocks")
        found = {os.path.basename(path) for path in glob.glob(os.path.join(folder, "*.lef"))}
        for name in sorted(names | found):
            verdicts.compare("abstracts", os.path.join(folder, name), os.path.join(reference, name))


def check_copies(verdicts, r2_root, c1_root):
    for name in PARTITIONS:
        folder = os.path.join(r2_root, name)
        found = set()
        if os.path.isdir(folder):
            found = {entry.name for entry in os.scandir(folder) if entry.is_file()}
        for file in sorted(set(COPIES) | found):
            verdicts.compare("copies", os.path.join(folder, file), os.path.join(c1_root, name, file))


def counterpart(path, c1_root):
    """C1's file in the role of a partition file that a stage stamp names, or None."""
    match = ABSTRACT.search(path)
    if match:
        return os.path.join(c1_root, "fernleaf_pol", "blocks", f"{match.group(2)}.lef")
    match = PARTITION_FILE.search(path)
    if match:
        return os.path.join(c1_root, match.group(2), match.group(3))
    return None


def check_views(verdicts, block_build, r2_root, c1_root):
    # views of the partitions under the flow's BLOCK_BUILD
    if not block_build:
        verdicts.line("views", False, "the flow names no BLOCK_BUILD")
    else:
        for name in PARTITIONS:
            for file in VIEWS:
                verdicts.compare("views", os.path.join(block_build, name, file), os.path.join(c1_root, name, file))

    # partition files that each stage of the top read, as its stamp recorded them
    stamps = []
    places = {"flow": os.path.join(r2_root, "flow", "fernleaf_pol"), "top": os.path.join(r2_root, "fernleaf_pol")}
    for place, folder in places.items():
        stamps += [(f"{place}:{os.path.basename(stamp)[1:-len('.sha')]}", stamp)
                   for stamp in sorted(glob.glob(os.path.join(folder, ".*.sha")))]
    if not stamps:
        verdicts.line("stamps", False, f"no stage stamp in {r2_root}/flow/fernleaf_pol or {r2_root}/fernleaf_pol")
        return
    readers = {}
    for stage, stamp in stamps:
        try:
            with open(stamp, encoding="utf-8", errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            verdicts.line("stamps", False, f"{stamp} cannot be read ({error.strerror})")
            continue
        named = 0
        for text in lines:
            match = STAMP_LINE.match(text)
            if not match or counterpart(match.group(2), c1_root) is None:
                continue
            named += 1
            readers.setdefault((match.group(2), match.group(1)), []).append(stage)
        if not named:
            verdicts.line("stamps", False, f"{stamp} names no partition file")
    for (path, recorded), stages in sorted(readers.items()):
        reference = counterpart(path, c1_root)
        expected = sha256(reference)
        text = f"{path} sha256 {recorded}, read by {' '.join(stages)}"
        if expected is None:
            verdicts.line("stamps", False, f"{text}, but C1's {reference} is missing")
        elif recorded != expected:
            verdicts.line("stamps", False, f"{text}, differs from C1's {reference} sha256 {expected}")
        else:
            verdicts.line("stamps", True, f"{text}, equal to C1's {reference}")


def check_signed(verdicts, reports):
    """C1's partition files as its sign-off runs judged them."""
    for report in reports:
        try:
            with open(report, encoding="utf-8") as handle:
                judged = json.load(handle).get("inputs", {})
        except (OSError, ValueError) as error:
            verdicts.line("signed", False, f"{report} cannot be read ({error})")
            continue
        if not isinstance(judged, dict) or not judged:
            verdicts.line("signed", False, f"{report} lists no judged inputs")
            continue
        for path, recorded in sorted(judged.items()):
            if not (ABSTRACT.search(path) or PARTITION_FILE.search(path)):
                continue
            found = sha256(path)
            text = f"{path} sha256 {found or '-'}"
            if found is None:
                verdicts.line("signed", False, f"{path} missing, judged by {report} at sha256 {recorded}")
            elif found != recorded:
                verdicts.line("signed", False, f"{text} has changed since {report} judged sha256 {recorded}")
            else:
                verdicts.line("signed", True, f"{text}, as {report} judged it")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="signoff/fernleaf_pol_r2.toml", help="R2's sign-off configuration")
    parser.add_argument("--c1-config", default="signoff/fernleaf_pol_c1.toml", help="C1's sign-off configuration")
    parser.add_argument("--r2-root", default="build/r2", help="R2's layouts, flow runs and partition copies")
    parser.add_argument("--c1-root", default="build/c1", help="C1's layouts")
    parser.add_argument("--block-build", default="build/c1", help="the partition views that R2's flow reads")
    parser.add_argument("--c1-report", default="build/signoff/fernleaf_pol_c1/report.json",
                        help="sign-off report of C1's top")
    parser.add_argument("--groups", default=",".join(GROUPS),
                        help="the groups judged, of " + ", ".join(GROUPS) + " (default: all)")
    args = parser.parse_args()
    groups = args.groups.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown or not groups:
        print(f"FAIL groups: {args.groups} names no group of {', '.join(GROUPS)}")
        return 1

    # A group left out is named, since a run without sign-off reports cannot judge the signed files.
    verdicts = Verdicts()
    c1_entries = check_config(verdicts, args.config, args.c1_config, "signed" in groups)
    if "abstracts" in groups:
        check_abstracts(verdicts, args.r2_root, args.c1_root)
    if "copies" in groups:
        check_copies(verdicts, args.r2_root, args.c1_root)
    if "views" in groups:
        check_views(verdicts, args.block_build, args.r2_root, args.c1_root)
    if "signed" in groups:
        reports = [args.c1_report] + [c1_entries[name]["report"] for name in PARTITIONS
                                      if "report" in c1_entries.get(name, {})]
        check_signed(verdicts, reports)
    for group in GROUPS:
        if group not in groups:
            print(f"not judged: {group}")

    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
