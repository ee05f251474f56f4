#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys


def start_run(config, name, end_ns, folder):
    folder.mkdir(parents=True, exist_ok=True)
    window_config = folder / f"to_{end_ns:g}.toml"
    window_config.write_text(f'include = ["{config}"]\nname = "{name}"\n\n[power]\nto_ns = {end_ns}\n')
    out = folder / f"to_{end_ns:g}"
    command = ["signoff", "run", str(window_config), "--only", "power", "--out", str(out)]
    return out, command, subprocess.Popen(command, stdout=subprocess.DEVNULL)


def figures_of(out, command, process):
    if process.wait() != 0:
        raise RuntimeError(f"{' '.join(command)} failed")
    figures = json.loads((out / "report.json").read_text())["figures"]
    for key in ("workload_ns", "workload_energy_nj", "power_mw", "macro_power_mw"):
        if key not in figures:
            raise RuntimeError(f"{out}/report.json has no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.to_ns <= args.from_ns:
        print("power_window: the window must end after it starts")
        return 1
    name = pathlib.Path(args.config).stem
    folder = pathlib.Path(args.out)
    # Both ends run side by side.
    runs = [start_run(args.config, name, end_ns, folder) for end_ns in (args.from_ns, args.to_ns)]
    try:
        start, end = [figures_of(*run) for run in runs]
    except (RuntimeError, OSError, json.JSONDecodeError) as error:
        print(f"power_window: {error}")
        return 1

    # Both runs count from 0 ns, so the window's energy is their difference.
    span = end["workload_ns"] - start["workload_ns"]
    energy_pj = 1000 * (end["workload_energy_nj"] - start["workload_energy_nj"])
    macro_pj = end["macro_power_mw"] * end["workload_ns"] - start["macro_power_mw"] * start["workload_ns"]
    print(f"{name}: {start['workload_ns']:g} to {end['workload_ns']:g} ns, "
          f"power {energy_pj / span:.2f} mW, macros {macro_pj / span:.2f} mW, "
          f"standard cells {(energy_pj - macro_pj) / span:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
