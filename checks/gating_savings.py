#!/usr/bin/env python3
"""Saving of each set of newly gated registers, estimated from an earlier release's per-instance power."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_groups  # noqa: E402
from power_groups import CheckError  # noqa: E402


def register_name(instance):
    """The register's source name: the instance name without the cell kind that synthesis appends."""
    return re.sub(r"\$[^$]*$", "", instance.lstrip("\\")).replace("\\", "")


def gate_sets(instances, cells):
    """For each clock gate of a netlist, the registers whose clock pins its output reaches through buffers."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cell in cells and pin in cells[cell].outputs and isinstance(net, str):
                drivers[net] = (name, cell)
    sets = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            raise CheckError(f"no Liberty view of {cell}")
        if not cells[cell].sequential or cells[cell].clock_gate or cells[cell].memory:
            continue
        for pin in cells[cell].clocks:
            net = pins.get(pin)
            while isinstance(net, str) and net in drivers:
                driver, driver_cell = drivers[net]
                if cells[driver_cell].clock_gate:
                    sets[driver].append(name)
                    break
                through = cells[driver_cell].buffer_input()
                net = instances[driver][1].get(through) if through else None
    return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the earlier release's sign-off power run, with power/instances.tsv")
    parser.add_argument("--before", required=True, help="the final netlist of the layout that the run judged")
    parser.add_argument("--after", required=True, help="the new release's netlist, with its clock gates; a register "
                        "that the earlier netlist does not have counts as new, with no power before")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--settings", required=True, help="the layout settings with unit_patterns")
    arguments = parser.parse_args()
    try:
        cells = {}
        for path in arguments.liberty:
            power_groups.read_liberty(path, cells)
        table = power_groups.read_table(Path(arguments.run) / "power" / "instances.tsv")
        power, _ = power_groups.run_figures(Path(arguments.run))
        before = power_groups.read_netlist(arguments.before)
        after = power_groups.read_netlist(arguments.after)
        units = power_groups.unit_patterns(arguments.settings)

        # What a gated register and a gate drew in the earlier layout
        groups, _ = power_groups.classify(before, cells)
        gated = [name for name, group in groups.items() if group == "gated registers"]
        gates = [name for name, group in groups.items() if group == "clock gates"]
        if not gated or not gates:
            raise CheckError("the earlier layout has no gated registers to take a figure from")
        missing = [name for name in gated + gates if name not in table]
        if missing:
            raise CheckError(f"{len(missing)} instances of the earlier netlist are not in the table, such as {missing[0]}")
        gated_w = sum(table[name][1][3] for name in gated) / len(gated)
        gate_w = sum(table[name][1][3] for name in gates) / len(gates)

        # Registers of the earlier layout by source name
        registers = {}
        for name, (cell, _) in before.items():
            if cells[cell].sequential and not cells[cell].clock_gate and not cells[cell].memory:
                registers[register_name(name)] = name
        old_gated = {register_name(name) for name in gated}

        rows = defaultdict(lambda: [0, 0, 0.0])
        unmatched = []
        added = []
        for gate, members in gate_sets(after, cells).items():
            fresh = [member for member in members if register_name(member) not in old_gated]
            if not fresh:
                continue
            unit = next((label for label, pattern in units if pattern.search(gate.lstrip("\\"))), power_groups.OTHER_UNIT)
            rows[unit][0] += 1
            for member in fresh:
                source = registers.get(register_name(member))
                rows[unit][1] += 1
                if source is None:
                    added.append(member)
                elif source not in table:
                    unmatched.append(member)
                else:
                    rows[unit][2] += table[source][1][3]
        if unmatched:
            raise CheckError(f"{len(unmatched)} newly gated registers of the earlier netlist are not in its table, "
                             f"such as {unmatched[0]}")
        if added:
            print(f"{len(added)} gated registers are new, with no power before: {', '.join(sorted(added)[:4])}")
        if not rows:
            raise CheckError("the new netlist gates no register that the earlier one left free")

        print(f"earlier run {arguments.run}: {power:.3f} mW; a gated register drew {1e6 * gated_w:.2f} uW "
              f"on average, a gate {1e6 * gate_w:.2f} uW")
        print(f"  {'unit':<18} {'gates':>5} {'registers':>9} {'before mW':>10} {'gated mW':>9} {'gates mW':>9} "
              f"{'saving mW':>10}")
        totals = [0, 0, 0.0, 0.0, 0.0, 0.0]
        for unit in sorted(rows):
            count, members, watts = rows[unit]
            behind = members * gated_w
            own = count * gate_w
            saving = watts - behind - own
            figures = [count, members, watts, behind, own, saving]
            totals = [total + figure for total, figure in zip(totals, figures)]
            print(f"  {unit:<18} {count:>5} {members:>9} {1e3 * watts:>10.3f} {1e3 * behind:>9.3f} {1e3 * own:>9.3f} "
                  f"{1e3 * saving:>10.3f}")
        count, members, watts, behind, own, saving = totals
        print(f"  {'all':<18} {count:>5} {members:>9} {1e3 * watts:>10.3f} {1e3 * behind:>9.3f} {1e3 * own:>9.3f} "
              f"{1e3 * saving:>10.3f}")
        print(f"estimate: {power:.3f} - {1e3 * saving:.3f} = {power - 1e3 * saving:.3f} mW "
              f"({100 * (power - 1e3 * saving) / power:.1f}% of the earlier run), leaving out the tree behind the gates")
    except (CheckError, OSError) as error:
        print(f"FAIL gating savings: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
