# ----------------------------------------------------------------------------
# power_groups.py  Flop and clock power by register group
# ----------------------------------------------------------------------------

import collections
import csv
import re
import sys

# Register groups by flattened instance name, first match wins
GROUPS = {
    "slice": [
        ("row assembly word0, word1", r"^u_rows\.word[01]\["),
        ("live row", r"^u_rows\.live_row\["),
        ("previous row, delayed 1", r"^u_rows\.delayed1_previous\["),
        ("previous row, delayed 2", r"^u_rows\.delayed2_previous\["),
        ("bank write data", r"\.u_channel\.pin_din\["),
        ("bank read data", r"\.u_channel\.read_data\["),
        ("bank address and enables", r"\.u_channel\.pin_(addr|men|wen|ren)\b"),
        ("channel BIST registers", r"\.u_channel\.(pin_bist_|compare_|bist_fail)"),
        ("engine", r"^u_engine\."),
        ("sorter", r"^u_sorter\."),
        ("window port register", r"^port_win_"),
        ("configuration port copies", r"^port_(lateness[12]|offset|threshold|parity_inject)[\[$]"),
        ("configuration crossing copies",
         r"^u_control\.(lateness[12]|offset|threshold|offset_delayed[12]|engine_threshold|parity_invert)[\[$]"),
        ("BIST port registers", r"^port_bist_"),
        ("slot counter and fill counts", r"^u_control\.(slot|fill[12]|lateness[12]_changed|valid_delayed[12])[\[$]"),
        ("other", r""),
    ],
    "top": [
        ("input register", r"^u_framer\.(data|valid|index)0\b"),
        ("alignment buffer", r"^u_framer\.(data|valid|index)[12]\b"),
        ("staging, slice 0", r"^g_window\[0\]\."),
        ("staging, slice 1", r"^g_window\[1\]\."),
        ("staging, slice 2", r"^g_window\[2\]\."),
        ("staging, slice 3", r"^g_window\[3\]\."),
        ("candidate register", r"^u_sorter\.(pair|candidate_valid)\b"),
        ("sorter result", r"^u_sorter\.(west|east|sorted_valid)\b"),
        ("primitive data", r"^u_sorter\.prim_data\b"),
        ("prim_valid and trigger event", r"^(u_sorter\.prim_valid|trigger_event|u_regfile\.trigger_step)\b"),
        ("BIST address, data, expected", r"^u_bist\.bist_(addr|data|expect)\b"),
        ("BIST controller other", r"^u_bist\."),
        ("hot-strip mask words", r"^u_regfile\.g_mask\["),
        ("configuration registers", r"^u_regfile\.(cfg_|control\b)"),
        ("register file access and read", r"^u_regfile\.(access_|read_)"),
        ("event counters", r"^u_regfile\.u_(empty|slip|parity|trigger)_counter\."),
        ("register file other", r"^u_regfile\."),
        ("APB slave", r"^u_apb"),
        ("other", r""),
    ],
}

COLUMNS = ("internal_w", "switching_w", "leakage_w")


def power(row):
    return sum(float(row[column]) for column in COLUMNS)


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in GROUPS:
        sys.exit("usage: power_groups.py instances.tsv slice|top")
    with open(sys.argv[1]) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    groups = [(name, re.compile(pattern)) for name, pattern in GROUPS[sys.argv[2]]]
    total = sum(power(row) for row in rows)

    # Clock tree shape
    clock = {row["instance"]: row for row in rows if row["kind"] == "clock"}
    sinks = [row for row in rows if row["clock_pins"]]
    children = collections.defaultdict(list)
    for row in list(clock.values()) + sinks:
        children[row["clock_driver"]].append(row)
    leaf_sinks = collections.Counter(row["clock_driver"] for row in sinks)

    # Cells that drive nothing are dummy loads and count with their driver
    def role(name):
        if "lgcp" in clock[name]["cell"]:
            return "clock gate"
        if name in leaf_sinks:
            return "leaf buffer"
        if not children[name]:
            return "dummy load"
        return "trunk buffer"

    leaf_power = {name: power(clock[name]) for name in leaf_sinks if name in clock}
    roles = collections.defaultdict(lambda: [0, 0.0])
    for name, row in clock.items():
        kind = role(name)
        if kind == "dummy load" and row["clock_driver"] in leaf_power:
            kind = "dummy load on a leaf"
            leaf_power[row["clock_driver"]] += power(row)
        roles[kind][0] += 1
        roles[kind][1] += power(row)

    print(f"Clock network by role, {len(clock)} cells, {len(sinks)} sinks")
    print(f"{'Role':<22} {'Cells':>6} {'Power':>9} {'Share':>6}")
    print(f"{'':<22} {'':>6} {'mW':>9} {'%':>6}")
    for kind in ("leaf buffer", "dummy load on a leaf", "trunk buffer", "dummy load", "clock gate"):
        if kind in roles:
            count, value = roles[kind]
            print(f"{kind:<22} {count:>6} {1e3 * value:>9.4f} {100 * value / total:>6.1f}")
    print()

    # Leaf power is split equally among the clock pins that the leaf drives
    leaf_share = {}
    for row in sinks:
        driver = row["clock_driver"]
        leaf_share[row["instance"]] = leaf_power.get(driver, 0.0) / leaf_sinks[driver]

    sums = collections.OrderedDict((name, collections.Counter()) for name, _ in groups)
    sums["macro clock pins"] = collections.Counter()
    for row in rows:
        if row["kind"] == "macro":
            sums["macro clock pins"]["leaf"] += leaf_share.get(row["instance"], 0.0)
            sums["macro clock pins"]["macros"] += 1
            continue
        if row["kind"] != "sequential":
            continue
        name = next(group for group, pattern in groups if pattern.search(row["instance"]))
        entry = sums[name]
        entry["flops"] += 1
        entry["clock_only"] += float(row["clock_only_w"])
        for column in COLUMNS:
            entry[column] += float(row[column])
        entry["leaf"] += leaf_share.get(row["instance"], 0.0)

    print("Flop and leaf clock power by register group, mW")
    header = ("Group", "Flops", "Internal", "Clock", "Switching", "Leakage", "Flops", "Leaf", "Sum", "Clock")
    second = ("", "", "", "only", "", "", "total", "share", "", "uW/flop")
    layout = "{:<30} {:>6} {:>9} {:>9} {:>9} {:>9} {:>9} {:>9} {:>9} {:>8}"
    print(layout.format(*header))
    print(layout.format(*second))
    grand = collections.Counter()
    for name, entry in sums.items():
        flops = entry["flops"]
        count = flops or entry["macros"]
        flop_total = sum(entry[column] for column in COLUMNS)
        per_flop = 1e6 * (entry["clock_only"] + entry["leaf"]) / flops if flops else 0.0
        values = [entry[column] for column in ("internal_w", "clock_only", "switching_w", "leakage_w")]
        print(layout.format(name, count, *(f"{1e3 * value:.4f}" for value in values),
                            f"{1e3 * flop_total:.4f}", f"{1e3 * entry['leaf']:.4f}",
                            f"{1e3 * (flop_total + entry['leaf']):.4f}", f"{per_flop:.2f}"))
        grand.update(entry)
        grand["total"] += flop_total + entry["leaf"]
    flop_total = sum(grand[column] for column in COLUMNS)
    values = [grand[column] for column in ("internal_w", "clock_only", "switching_w", "leakage_w")]
    print(layout.format("all", grand["flops"] + grand["macros"], *(f"{1e3 * value:.4f}" for value in values),
                        f"{1e3 * flop_total:.4f}", f"{1e3 * grand['leaf']:.4f}",
                        f"{1e3 * grand['total']:.4f}", ""))

    # What the leaf shares leave of the clock network
    rest = sum(power(row) for row in clock.values()) - grand["leaf"]
    print(f"{'clock network above the leaves':<30} {'':>6} {'':>9} {'':>9} {'':>9} {'':>9} {'':>9} {'':>9} "
          f"{1e3 * rest:>9.4f}")
    print(f"{'level total':<30} {'':>6} {'':>9} {'':>9} {'':>9} {'':>9} {'':>9} {'':>9} {1e3 * total:>9.4f}")


if __name__ == "__main__":
    main()
