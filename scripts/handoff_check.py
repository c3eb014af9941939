#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py: hand-off folders against their sign-off configurations
# ----------------------------------------------------------------------
"""Hold each hand-off folder to the sign-off configuration of its name.

The folder's GDS and DEF must be the files that the configuration signs
off, a top's partition must be the hand-off's partition folder, the
partition's sign-off configuration must be the one that the top reads,
and every configuration must be built at the release's revision of the
fixed ranges. Exit 1 on any fault, or on anything that cannot be read.
"""

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL  {text}")


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def same_file(name, handed, signed):
    if not pathlib.Path(handed).is_file():
        fault(f"{name}: missing {handed}")
    elif not pathlib.Path(signed).is_file():
        fault(f"{name}: sign-off's file {signed} is missing")
    elif digest(handed) != digest(signed):
        fault(f"{name}: {pathlib.Path(handed).name} is not the signed-off {signed}")
    else:
        print(f"ok    {name}: {pathlib.Path(handed).name} is {signed}")


def package_revision(package):
    text = pathlib.Path(package).read_text()
    found = re.search(r"`define\s+TIV_FIXED_RANGE_REVISION\s+(\d+)", text)
    if not found:
        raise SystemExit(f"FAIL  no default revision in {package}")
    return int(found.group(1))


def design_revision(config, default):
    design = json.loads(pathlib.Path(config["design"]).read_text())
    revision = default
    for define in design.get("defines", []):
        name, _, value = define.partition("=")
        if name == "TIV_FIXED_RANGE_REVISION":
            revision = int(value)
    return revision


def read_config(name):
    path = pathlib.Path("signoff") / f"{name}.toml"
    if not path.is_file():
        raise SystemExit(f"FAIL  no sign-off configuration {path}")
    config = tomllib.loads(path.read_text())
    for key in ("design", "files"):
        if key not in config:
            raise SystemExit(f"FAIL  {path} has no {key}")
    return config


def report_configuration(report):
    # build/signoff/CONFIGURATION/report.json
    parts = pathlib.Path(report).parts
    if len(parts) < 2 or parts[-1] != "report.json":
        raise SystemExit(f"FAIL  cannot read a configuration from the report {report}")
    return parts[-2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--revision", type=int, required=True)
    parser.add_argument("--rtl-package", required=True)
    parser.add_argument("--folder", action="append", required=True,
                        help="FOLDER:CONFIGURATION:DESIGN")
    args = parser.parse_args()

    default = package_revision(args.rtl_package)
    handoff = pathlib.Path(args.handoff)
    folders = {}
    for entry in args.folder:
        fields = entry.split(":")
        if len(fields) != 3:
            raise SystemExit(f"FAIL  cannot read --folder {entry}")
        folders[fields[0]] = fields[1:]

    # Folders whose design is a partition that a top places
    partitions = {}
    for folder, (_, design) in folders.items():
        partitions.setdefault(design, []).append(folder)

    for folder, (name, design) in folders.items():
        config = read_config(name)
        here = handoff / folder

        revision = design_revision(config, default)
        if revision != args.revision:
            fault(f"{name}: signed off at revision {revision} of the fixed ranges, not {args.revision}")
        else:
            print(f"ok    {name}: signed off at revision {revision}")

        sums = here / "SHA256SUMS"
        if not sums.is_file():
            fault(f"{folder}: no SHA256SUMS")
        else:
            for line in sums.read_text().splitlines():
                value, _, file = line.partition("  ")
                if not file or not (here / file).is_file() or digest(here / file) != value:
                    fault(f"{folder}: SHA256SUMS does not hold for '{line}'")

        for kind, suffix in (("gds", "gds"), ("def", "def")):
            if kind not in config["files"]:
                fault(f"{name}: the configuration names no {kind}")
                continue
            same_file(folder, here / f"{design}.{suffix}", config["files"][kind])

        for macro in config.get("macro", []):
            if macro["name"] not in partitions:
                continue
            if len(partitions[macro["name"]]) != 1:
                fault(f"{folder}: the hand-off holds {len(partitions[macro['name']])} folders of {macro['name']}")
                continue
            inner = handoff / partitions[macro["name"]][0]
            same_file(folder, inner / f"{macro['name']}.gds", macro["gds"])
            same_file(folder, inner / f"{macro['name']}.lef", macro["lef"])
            for role, view in macro["lib"].items():
                same_file(folder, inner / f"{macro['name']}_{role}.lib", view)

            # The partition's own sign-off must be the one whose report
            # the top reads.
            partition = report_configuration(macro["report"])
            inner_name = folders[partitions[macro["name"]][0]][0]
            if partition != inner_name:
                fault(f"{folder}: the top reads the sign-off of {partition}, the hand-off's partition is {inner_name}")
            else:
                print(f"ok    {folder}: the top reads the sign-off of {partition}")

    print(f"{len(faults)} faults in {len(folders)} folders")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
