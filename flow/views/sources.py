#!/usr/bin/env python3
# Inputs of the hand-off views: libraries, extraction rules, constraints and GDS,
# and sign-off's SPEF when a sign-off run of the same database is named

import argparse
import glob
import hashlib
import json
import os
import shutil
import sys
import tomllib

CORNERS = ("slow", "typ", "fast")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"views: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


def signoff_spef(folder, odb, odb_digest):
    # Sign-off's SPEF belongs to this database only if its run read it
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}")
    with open(report_path) as stream:
        inputs = json.load(stream).get("inputs", {})
    odb_real = os.path.realpath(odb)
    recorded = [digest for path, digest in inputs.items() if os.path.realpath(path) == odb_real]
    if not recorded:
        fail(f"the sign-off run in {folder} did not read {odb}")
    if recorded[0] != odb_digest:
        fail(f"{odb} changed after the sign-off run in {folder}")

    spefs = {}
    for corner in CORNERS:
        found = sorted(glob.glob(os.path.join(folder, "parasitics", f"{corner}_*.spef")))
        if len(found) != 1:
            fail(f"{len(found)} {corner} SPEF files in {folder}/parasitics")
        spefs[corner] = found[0]
    return spefs


def main():
    parser = argparse.ArgumentParser(description="collect the inputs of the hand-off views")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--signoff", help="sign-off run folder of the same database, whose SPEF is taken")
    parser.add_argument("--settings", required=True, help="output of the ORFS print targets")
    parser.add_argument("--config", default="signoff/lmem_tile.design.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.odb, args.gds):
        if not os.path.isfile(path):
            fail(f"no {path}")

    # Liberty of each corner and the extraction rules, as the flow reads them
    libraries = {}
    technology = rules = ""
    with open(args.settings) as stream:
        for line in stream:
            key, _, value = line.partition(":")
            corner = key.strip().split("_")[0].lower()
            if key.strip().endswith("_LIB_FILES") and corner in CORNERS:
                libraries[corner] = value.split()
            elif key.strip() == "TECH_LEF":
                technology = value.strip()
            elif key.strip() == "RCX_RULES":
                rules = value.strip()
    if not os.path.isfile(technology):
        fail(f"no technology LEF in {args.settings}")
    if not os.path.isfile(rules):
        fail(f"no extraction rules in {args.settings}")
    with open(rules) as stream:
        if not stream.readline().startswith("Extraction Rules for OpenRCX"):
            fail(f"{rules} is not an OpenRCX rules file")
    for corner in CORNERS:
        if not libraries.get(corner):
            fail(f"no Liberty files for the {corner} corner in {args.settings}")
        for path in libraries[corner]:
            if not os.path.isfile(path):
                fail(f"no {path}")

    odb_digest = sha256(args.odb)
    spefs = {}
    if args.signoff:
        spefs = signoff_spef(args.signoff, args.odb, odb_digest)

    # Modes as sign-off reads them
    with open(args.config, "rb") as stream:
        modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(stream)["mode"]}
    for name in ("func", "shift", "bist"):
        if name not in modes:
            fail(f"no mode {name} in {args.config}")

    os.makedirs(args.out, exist_ok=True)
    shutil.copyfile(args.gds, os.path.join(args.out, "lmem_tile.gds"))
    for corner, path in spefs.items():
        shutil.copyfile(path, os.path.join(args.out, f"lmem_tile_{corner}.spef"))

    with open(os.path.join(args.out, "sources.tcl"), "w") as stream:
        stream.write(f"set views_tech_lef {{{technology}}}\n")
        for corner in CORNERS:
            stream.write(f"set views_libs({corner}) {tcl_list(libraries[corner])}\n")
        stream.write(f"set views_rcx_rules {{{rules}}}\n")
        for name, files in modes.items():
            stream.write(f"set views_sdc({name}) {tcl_list(os.path.abspath(path) for path in files)}\n")

    with open(os.path.join(args.out, "sources.txt"), "w") as stream:
        stream.write(f"database  {args.odb}  {odb_digest}\n")
        stream.write(f"gds  {args.gds}  {sha256(args.gds)}\n")
        for corner in CORNERS:
            if spefs:
                stream.write(f"spef {corner}  {spefs[corner]}  {sha256(spefs[corner])}\n")
            else:
                stream.write(f"spef {corner}  extracted from the database, flow/views/extract.tcl\n")
            for path in libraries[corner]:
                stream.write(f"liberty {corner}  {path}\n")
        stream.write(f"rcx rules  {rules}  {sha256(rules)}\n")
        stream.write(f"technology  {technology}\n")
        for name, files in modes.items():
            stream.write(f"sdc {name}  {' '.join(files)}\n")


if __name__ == "__main__":
    main()
