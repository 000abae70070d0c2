#!/usr/bin/env python3
"""Delay of a cell chain against the supply"""
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

# Model corner, temperature, the library pair's voltages and the sweep of each corner
CORNERS = {
    "slow": ("mos_ss", 125, 1.08, 1.35, [0.96 + 0.04 * step for step in range(14)]),
    "fast": ("mos_ff", -40, 1.32, 1.65, [1.16 + 0.04 * step for step in range(18)]),
}

# Stages: cell, pins after the output and input, extra load
# Side inputs hold each gate open, so that every stage passes the edge. The
# mux passes A0 with its select low.
STAGES = [
    ("sg13g2_inv_1", "", "5f"),
    ("sg13g2_nand2_1", "vdd", "5f"),
    ("sg13g2_a22oi_1", "vdd 0 0", "5f"),
    ("sg13g2_o21ai_1", "0 vdd", "5f"),
    ("sg13g2_buf_2", "", "40f"),
    ("sg13g2_mux2_1", "0 0", "5f"),
    ("sg13g2_buf_8", "", "100f"),
    ("sg13g2_nand2_1", "vdd", "5f"),
    ("sg13g2_inv_1", "", "5f"),
]
FIRST, LAST = 2, 8


def say(text):
    print(f"supply_curve: {text}", flush=True)


def deck(kit, model, temperature, volts):
    models = kit / "libs.tech/ngspice/models/cornerMOSlv.lib"
    cells = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    lines = [
        "* Cell chain at one supply",
        f".lib {models} {model}",
        f".include {cells}",
        f".temp {temperature}",
        f"vdd vdd 0 {volts}",
        f"vin n0 0 pulse(0 {volts} 0.5n 0.1n 0.1n 4n 8n)",
    ]
    for index, (cell, side, load) in enumerate(STAGES, 1):
        pins = f"n{index} n{index - 1} {side}".strip()
        lines.append(f"x{index} {pins} vdd 0 {cell}")
        lines.append(f"c{index} n{index} 0 {load}")
    lines += [
        ".tran 2p 9n",
        f".meas tran first trig v(n{FIRST}) val={volts / 2} cross=1 targ v(n{LAST}) val={volts / 2} cross=1",
        f".meas tran second trig v(n{FIRST}) val={volts / 2} cross=2 targ v(n{LAST}) val={volts / 2} cross=2",
        ".end",
    ]
    return "\n".join(lines) + "\n"


def simulate(kit, folder, model, temperature, volts):
    path = folder / f"chain_{volts:.2f}.sp"
    path.write_text(deck(kit, model, temperature, volts))
    run = subprocess.run(["ngspice", "-b", path.name], cwd=folder, capture_output=True, text=True, timeout=300)
    times = []
    for name in ("first", "second"):
        match = re.search(rf"^{name}\s*=\s*([-+0-9.eE]+)", run.stdout, re.M)
        if not match:
            raise RuntimeError(f"ngspice gave no {name} delay at {volts:.2f} V (exit {run.returncode}): "
                               f"{(run.stdout + run.stderr).strip().splitlines()[-1:]}")
        times.append(float(match.group(1)))
    if min(times) <= 0:
        raise RuntimeError(f"a delay at {volts:.2f} V is not positive: {times}")
    return sum(times) / 2


# Alpha-power law d = K V / (V - Vt)^alpha, fitted on log delay
# For a given Vt the fit is linear in log K and alpha, so Vt is searched.
def fit(points):
    best = None
    lowest = min(volts for volts, _ in points)
    for step in range(1, 1000):
        threshold = lowest * step / 1000
        xs = [-math.log(volts - threshold) for volts, _ in points]
        ys = [math.log(delay / volts) for volts, delay in points]
        count = len(points)
        mean_x, mean_y = sum(xs) / count, sum(ys) / count
        spread = sum((x - mean_x) ** 2 for x in xs)
        alpha = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
        offset = mean_y - alpha * mean_x
        error = sum((y - offset - alpha * x) ** 2 for x, y in zip(xs, ys))
        if best is None or error < best[0]:
            best = (error, threshold, alpha, offset)
    error, threshold, alpha, offset = best
    worst = max(abs(math.exp(offset + math.log(volts) - alpha * math.log(volts - threshold)) / delay - 1)
                for volts, delay in points)
    return threshold, alpha, worst


def main():
    parser = argparse.ArgumentParser(description="Delay of a cell chain against the supply, and its slope")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("--out", default="build/ir_timing/curve")
    args = parser.parse_args()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    model, temperature, low, high, sweep = CORNERS[args.corner]
    folder = Path(args.out) / args.corner
    folder.mkdir(parents=True, exist_ok=True)

    # Load the compact models that the kit's corner needs
    osdi = kit / "libs.tech/ngspice/osdi/psp103.osdi"
    if not osdi.is_file():
        raise RuntimeError(f"{osdi} is missing")
    (folder / ".spiceinit").write_text(f"set ngbehavior=hsa\nosdi '{osdi}'\n")

    # Sweep the supply
    say(f"{args.corner}: {model} at {temperature} C, {len(STAGES)} stages, delay from stage {FIRST} to {LAST}")
    delays = {}
    for volts in sorted(set(round(value, 2) for value in sweep + [low, high, low - 0.02, low + 0.02])):
        delays[volts] = simulate(kit, folder, model, temperature, volts)
        say(f"{args.corner}: {volts:.2f} V  {delays[volts] * 1e12:8.1f} ps")

    # Compare the straight line between the pair with the slope at the lower voltage
    # Slopes are normalized: percent of delay for a percent of supply.
    ratio = delays[low] / delays[high]
    line = (delays[low] - delays[high]) / delays[low] * low / (high - low)
    local = (delays[round(low - 0.02, 2)] - delays[round(low + 0.02, 2)]) / delays[low] * low / 0.04
    threshold, alpha, worst = fit([(volts, delay) for volts, delay in delays.items()])
    model_slope = alpha * low / (low - threshold) - 1
    say(f"{args.corner}: delay at {low:.2f} V over {high:.2f} V {ratio:.3f}, straight line {line:.3f} % a %")
    say(f"{args.corner}: slope at {low:.2f} V {local:.3f} % a % from the sweep")
    say(f"{args.corner}: alpha-power fit Vt {threshold:.3f} V, alpha {alpha:.3f}, worst error {worst * 100:.2f} %, "
        f"slope at {low:.2f} V {model_slope:.3f} % a %")
    say(f"{args.corner}: slope over straight line {model_slope / line:.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, subprocess.TimeoutExpired, ValueError, ZeroDivisionError) as error:
        print(f"supply_curve: FAIL {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
