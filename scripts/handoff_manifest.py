#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SRAM_NOTE = "estimate: fakeram_256x64 has a typical view only, used at every corner with twice the OCV derate"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def signoff_run(report_path):
    report = json.loads(report_path.read_text())
    if report.get("not_run") or report.get("verdict") == "PARTIAL":
        sys.exit(f"hand-off: {report_path} is not a whole sign-off run ({report.get('verdict')}, "
                 f"not run: {', '.join(report.get('not_run', []))})")
    written = datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc)
    label = f"SIGNOFF {report['verdict']}, {report_path} written {written:%Y-%m-%d %H:%M:%S} UTC"
    return label, report.get("inputs", {})


def describe(name, level):
    stem = name.removeprefix(level)
    if name.startswith("reports/"):
        parts = name.split("/")
        if parts[1] == "timing":
            return "sign-off timing report", parts[3], parts[2], ""
        if parts[1] == "ir":
            return "sign-off static IR drop", "", "", ""
        return "sign-off report", "", "", "verdict, checks and figures of the run"
    if stem == ".gds":
        note = "merged with the slice GDS" if level == "eca_top" else ""
        return "GDS", "", "", note
    if stem == ".lef":
        if level == "eca_top":
            return "LEF abstract", "", "", "every third M7 track open for the NoC; VDD and VSS pins on M8 and M9, obstructed between the straps"
        return "LEF abstract", "", "", "the abstract the top was laid out and signed off with"
    if stem == ".v":
        return "netlist", "", "", "without taps, fillers, decaps and supplies"
    if stem == "_lvs.v":
        return "netlist for LVS", "", "", "every cell, with supply connections"
    if stem == ".spef":
        return "parasitics", " ".join(CORNERS), "", "one set of extraction rules serves every corner"
    if stem == "_spares.csv":
        if level == "eca_top":
            return "spare inventory", "", "", "spare cells of the top and of each slice instance, in top coordinates"
        return "spare inventory", "", "", "spare cells by cluster, with master, place and tie net"
    match = re.fullmatch(r"_(SS|TT|FF)\.lib", stem)
    if match:
        return "timing model", match.group(1), "func", "scan enable and test mode held at 0; " + SRAM_NOTE
    match = re.fullmatch(r"_(func|shift)_(SS|TT|FF)\.sdc", stem)
    if match:
        return "constraints", match.group(2), match.group(1), "port budgets resolved to reference pins"
    sys.exit(f"hand-off: unexpected file {level}/{name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--layout", nargs="+", required=True, help="LEVEL=final DEF")
    parser.add_argument("--run", nargs="+", required=True, help="LEVEL=sign-off configuration name")
    parser.add_argument("--release", required=True)
    arguments = parser.parse_args()

    revision = commit()
    layouts = dict(entry.split("=", 1) for entry in arguments.layout)
    runs = dict(entry.split("=", 1) for entry in arguments.run)
    for level, layout in layouts.items():
        folder = arguments.views / level
        run, inputs = signoff_run(arguments.signoff / runs[level] / "report.json")
        signed = {value: key for key, value in inputs.items()}
        layout_digest = digest(layout)
        if layout_digest in signed:
            source = f"{layout}, the same as the run's {signed[layout_digest]}"
        else:
            source = f"{layout}, not the layout of the run"

        rows = []
        for path in sorted(folder.rglob("*")):
            name = path.relative_to(folder).as_posix()
            if not path.is_file() or name == "MANIFEST.csv":
                continue
            kind, corner, mode, note = describe(name, level)
            file_digest = digest(path)
            if name.startswith("reports/"):
                origin = "the run's own output"
            elif name.endswith(".gds") and file_digest not in signed:
                origin = f"the built GDS, streamed from {layout}; not the bytes of the run's GDS"
            elif file_digest in signed:
                origin = f"the run's input {signed[file_digest]}"
            else:
                origin = source
            rows.append([name, level, arguments.release, kind, corner, mode, origin, revision, run, note, file_digest])

        with open(folder / "MANIFEST.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["file", "level", "release", "kind", "corner", "mode", "source", "commit", "signoff_run", "note",
                             "sha256"])
            writer.writerows(rows)
        print(f"{folder}/MANIFEST.csv: {len(rows)} files, {run}, commit {revision}")


if __name__ == "__main__":
    main()
