#!/usr/bin/env python3
"""Group failing setup endpoints (from scripts/timing_paths.tcl) by cause, as an RST table."""
import re
import sys

GROUPS = [
    ("Tag compare and tag port arbitration",
     r"u_tags\.gen_buffer|u_tags\.gen_group|u_pipe\.tag_credit|u_pipe\.cr\[|u_window\.tag_busy"),
    ("PSN window update (UP1)", r"u_update\.u1_"),
    ("Context store read, update and write-back",
     r"u_pipe\.cd_record|u_result_queue|u_contexts|u_update\."),
    ("Wheel pointer and link paths", r"u_wheel\.|u_pipe\.link_pending|u_pipe\.expiry_credit"),
    ("Hazard window and skid buffer enables", r"u_window\.|u_skid\.|u_pipe\.result_credit"),
    ("Counters and time base", r"u_counters\.|u_timebase\."),
]


def group_of(start, end):
    if "/" not in start or "/" not in end or not start.startswith("u_") or not end.startswith("u_"):
        return "Port paths"
    for name, pattern in GROUPS:
        if re.search(pattern, end):
            return name
    return "Other"


def main():
    rows = {}
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 4:
            sys.exit("timing_groups: unparsed line: " + line.rstrip())
        slack, depth, start, end = float(fields[0]), int(fields[1]), fields[2], fields[3]
        group = group_of(start, end)
        entry = rows.setdefault(group, {"count": 0, "tns": 0.0, "worst": None})
        entry["count"] += 1
        entry["tns"] += slack
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, depth, start, end)
    order = [name for name, _ in GROUPS] + ["Port paths", "Other"]
    print(".. list-table:: Failing setup endpoints by cause")
    print("   :header-rows: 1\n")
    print("   * - Group\n     - Endpoints\n     - Worst (ps)\n     - TNS (ps)\n     - Depth\n     - Worst path")
    for name in order:
        if name not in rows:
            print(f"   * - {name}\n     - 0\n     - met\n     -\n     -\n     -")
            continue
        entry = rows[name]
        slack, depth, start, end = entry["worst"]
        print(f"   * - {name}\n     - {entry['count']}\n     - {slack:.1f}\n     - {entry['tns']:.0f}\n"
              f"     - {depth}\n     - ``{start}`` to ``{end}``")


if __name__ == "__main__":
    main()
