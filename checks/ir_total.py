#!/usr/bin/env python3
# ======================================================================
# ir_total.py         Static IR drop per tile instance, both levels
# ======================================================================
# checks/ir_total.py [--cluster RUN] [--tile RUN] [--layout ODB | --taps FILE]

import argparse
import sys
from pathlib import Path

import ir_map
import tile_m6_drop as m6

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "ir_total"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of every tile instance at 1.25 times the power")
    m6.arguments(parser)
    args = parser.parse_args()

    # ------------------------------------------------------------------
    # Sign-off results
    # ------------------------------------------------------------------
    cluster = {}
    tile = {}
    for rail in m6.RAILS:
        for name, _, _, drop in ir_map.read_voltages(args.cluster / "ir" / f"{rail}.voltage.csv", rail):
            cluster[name, rail] = max(drop, cluster.get((name, rail), 0.0))
        tile[rail] = max(ir_map.read_voltages(args.tile / "ir" / f"{rail}.voltage.csv", rail), key=lambda point: point[3])

    # ------------------------------------------------------------------
    # M6 term at each instance's taps
    # ------------------------------------------------------------------
    power_mw, power_source = m6.tile_power(args.tile)
    model = m6.strap_model(power_mw, power_source)
    source, drops, _ = m6.tap_drops(model, args)

    # ------------------------------------------------------------------
    # Sum per instance and rail
    # ------------------------------------------------------------------
    lines = [
        f"static IR drop of each tile instance at {m6.MARGIN} times the simulated power, against {m6.LIMIT:g}% per rail",
        f"  cluster  {args.cluster}, its drop at the tile's supply node",
        f"  tile     {args.tile}, its own worst drop "
        f"({tile['VDD'][0]} on VDD, {tile['VSS'][0]} on VSS)",
        f"  M6       {source}, between the instance's own M7 taps at {power_mw:.2f} mW a tile",
        f"  power    {power_source}",
        "",
        f"  {'instance':<10} {'orient':<6} {'rail':<5} {'cluster':>8} {'M6':>8} {'tile':>8} {'total':>8} "
        f"{'x' + str(m6.MARGIN):>8} {'margin':>8}",
    ]
    errors = []
    worst = None
    for (name, rail), term in sorted(drops.items()):
        if (name, rail) not in cluster:
            errors.append(f"{name} {rail}: no voltage in {args.cluster / 'ir' / f'{rail}.voltage.csv'}")
            continue
        total = cluster[name, rail] + term["share"] + tile[rail][3]
        scaled = total * m6.MARGIN
        lines.append(f"  {name:<10} {term['orient']:<6} {rail:<5} {cluster[name, rail]:7.3f}% {term['share']:7.3f}% "
                     f"{tile[rail][3]:7.3f}% {total:7.3f}% {scaled:7.3f}% {m6.LIMIT - scaled:7.3f}%")
        if scaled > m6.LIMIT:
            errors.append(f"{name} {rail}: {scaled:.3f}% at {m6.MARGIN} times the power, over {m6.LIMIT:g}%")
        if worst is None or scaled > worst[0]:
            worst = (scaled, name, rail)
    lines.append("  the cluster figures rest on the SRAM's typical-only power, so every total is an estimate")

    WORK.mkdir(parents=True, exist_ok=True)
    (WORK / "ir_total.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for error in errors:
        print(f"FAIL  {error}")
    if errors or worst is None:
        sys.exit(1)
    print(f"PASS  worst {worst[0]:.3f}% at {worst[1]} {worst[2]} against {m6.LIMIT:g}%")


if __name__ == "__main__":
    main()
