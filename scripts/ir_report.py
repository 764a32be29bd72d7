# static drop of each rail, top and tile added, against the limit
# python3 scripts/ir_report.py LIMIT_PCT TOP_FOLDER TILE_FOLDER

import sys

NETS = ("VDD", "VSS")
KEYS = ("supply_v", "power_mw", "worst_drop_mv", "worst_drop_pct")


def read_rail(folder, net):
    path = "%s/%s.rpt" % (folder, net)
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError:
        sys.exit("ir: no analysis of %s in %s" % (net, folder))
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and not line.startswith(" "):
            figures[fields[0]] = fields[1]
    missing = [key for key in KEYS if key not in figures]
    if missing or figures.get("net") != net:
        sys.exit("ir: %s lacks %s" % (path, ", ".join(missing) or "its net"))
    worst = [line.split() for line in lines if line.startswith("  ")]
    figures["worst_instance"] = worst[0][-1] if worst else "-"
    return figures


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ir_report.py LIMIT_PCT TOP_FOLDER TILE_FOLDER")
    limit = float(sys.argv[1])
    top_folder, tile_folder = sys.argv[2:]
    failed = False
    print("%-5s %9s %8s %8s %8s %8s  %s" % (
        "rail", "top mW", "top %", "tile %", "sum %", "limit %", "worst at the top"))
    for net in NETS:
        top = read_rail(top_folder, net)
        tile = read_rail(tile_folder, net)
        total = float(top["worst_drop_pct"]) + float(tile["worst_drop_pct"])
        verdict = "pass" if total <= limit else "FAIL"
        failed = failed or verdict == "FAIL"
        print("%-5s %9.1f %8.3f %8.3f %8.3f %8.2f  %s mV at %s, %s" % (
            net, float(top["power_mw"]), float(top["worst_drop_pct"]), float(tile["worst_drop_pct"]), total, limit,
            top["worst_drop_mv"], top["worst_instance"], verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
