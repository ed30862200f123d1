#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_ratio.py    Idle against workload standard-cell power
# ----------------------------------------------------------------------
"""Sum the standard-cell power of the top and of every tile for each
window and compare idle with workload. Exits 1 above the limit."""

import sys


def main():
    limit = float(sys.argv[1])
    cells = {}
    rows = []
    for path in sys.argv[2:]:
        for line in open(path):
            window, level, scope, standard, macro, total = line.split()[:6]
            cells.setdefault(window, {}).setdefault(level, 0.0)
            cells[window][level] += float(standard)
            rows.append((window, scope, float(standard), float(macro)))
    for window in ("idle", "workload"):
        if window not in cells or set(cells[window]) != {"torp_cluster", "torp_tile"}:
            sys.exit(f"idle_ratio: no {window} power of both levels")

    print(f"{'window':<10} {'scope':<28} {'cells mW':>10} {'macros mW':>10}")
    for window, scope, standard, macro in rows:
        print(f"{window:<10} {scope:<28} {1e3 * standard:>10.3f} {1e3 * macro:>10.3f}")
    idle = sum(cells["idle"].values())
    workload = sum(cells["workload"].values())
    if workload <= 0:
        sys.exit("idle_ratio: no workload power")
    ratio = idle / workload
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"IDLE POWER {verdict}: standard cells {1e3 * idle:.3f} mW idle, {1e3 * workload:.3f} mW workload, "
          f"ratio {100 * ratio:.1f}% against {100 * limit:.0f}%")
    return 0 if ratio <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
