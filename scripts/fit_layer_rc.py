#!/usr/bin/env python3
import argparse
import csv
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    parser = argparse.ArgumentParser(description="fit each layer's wire capacitance to the extraction")
    parser.add_argument("table", help="CSV written by scripts/layer_rc_table.tcl")
    parser.add_argument("--kit", nargs="*", default=[], metavar="LAYER=FF_PER_UM",
                        help="the kit's value of a layer, printed beside the fit")
    args = parser.parse_args()
    kit = {}
    for entry in args.kit:
        layer, value = entry.split("=")
        kit[layer] = float(value)

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle))
    missing = [name for name in ["type", "estimate_cap", "extracted_cap"] + LAYERS if rows and name not in rows[0]]
    if not rows or missing:
        sys.exit(f"{args.table}: no rows, or no column {missing}")

    for kind in ("signal", "clock"):
        nets = [row for row in rows if row["type"] == kind and float(row["extracted_cap"]) > 0
                and sum(float(row[layer]) for layer in LAYERS) > 0]
        if not nets:
            sys.exit(f"{args.table}: no routed {kind} nets")
        lengths = np.array([[float(row[layer]) for layer in LAYERS] for row in nets])
        extracted = np.array([float(row["extracted_cap"]) * 1e15 for row in nets])
        estimate = np.array([float(row["estimate_cap"]) * 1e15 for row in nets])
        fit, *_ = np.linalg.lstsq(lengths, extracted, rcond=None)
        print(f"{kind}: {len(nets)} nets, {lengths.sum():.0f} um, estimate {estimate.sum():.0f} fF, "
              f"extracted {extracted.sum():.0f} fF, estimate/extracted {estimate.sum() / extracted.sum():.3f}")
        for index, layer in enumerate(LAYERS):
            ratio = f"  fit/kit {fit[index] / kit[layer]:.2f}" if layer in kit else ""
            print(f"  {layer}  {fit[index]:.4f} fF/um over {lengths[:, index].sum():.0f} um{ratio}")
        total = lengths.sum(axis=1)
        predicted = lengths @ fit
        for low, high in ((0, 20), (20, 100), (100, None)):
            chosen = (total >= low) & (total < (high if high else np.inf))
            if chosen.any():
                print(f"  nets {low} to {high or 'any'} um: {chosen.sum()}, extracted/estimate "
                      f"{extracted[chosen].sum() / estimate[chosen].sum():.3f}, extracted/fit "
                      f"{extracted[chosen].sum() / predicted[chosen].sum():.3f}")


if __name__ == "__main__":
    main()
