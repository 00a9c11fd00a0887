#!/usr/bin/env python3
# Group table of enable_groups.py as reStructuredText

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="enable_groups.tsv")
    parser.add_argument("--min-width", type=int, default=8)
    args = parser.parse_args()

    with open(args.table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        print(f"groups_table: FAIL no groups in {args.table}")
        return 1

    # Fold the already gated rows of one unit into one line
    shown, rest, gated = [], [], {}
    for row in rows:
        if row["state"] == "already gated":
            entry = gated.setdefault(row["unit"], {"groups": 0, "width": 0, "duty": []})
            entry["groups"] += 1
            entry["width"] += int(row["width"])
            entry["duty"].append(float(row["duty"]))
        elif int(row["width"]) >= args.min_width:
            shown.append(row)
        else:
            rest.append(row)

    # Print the table
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n     - Registers\n     - Clock\n     - Bits\n     - Duty\n     - Saving (uW)\n     - State")
    for row in shown:
        saving = f"{float(row['saving_uw']):.1f}" if row["state"] not in ("loads every cycle",) else "-"
        print(f"   * - ``{row['unit']}``\n     - {row['group']}\n     - {row['clock']}\n     - {row['width']}\n"
              f"     - {float(row['duty']):.4f}\n     - {saving}\n     - {row['state']}")
    for unit, entry in gated.items():
        duty = sum(entry["duty"]) / len(entry["duty"])
        print(f"   * - ``{unit}``\n     - {entry['groups']} rows of ``row_data``\n     - own gate\n"
              f"     - {entry['width']}\n     - {duty:.4f} (mean)\n     - -\n     - already gated")
    narrow_saving = sum(max(0.0, float(row["saving_uw"])) for row in rest)
    print(f"   * - (rest)\n     - {len(rest)} groups under {args.min_width} bits\n     - core, fabric\n"
          f"     - {sum(int(row['width']) for row in rest)}\n     - -\n     - {narrow_saving:.1f}\n     - under {args.min_width} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
