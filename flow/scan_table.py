"""Scan chain table for the test team, from the stitcher's chain order, checked hop by hop against the netlist."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain table of flow/scan_stitch.py")
parser.add_argument("--netlist", required=True, help="hand-off netlist")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL scan table: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


# chain order as stitched
chains = collections.defaultdict(list)
with open(args.chains) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if not fields[0].isdigit():
            continue
        chain, position, instance, cell, clock = fields
        chains[int(chain)].append({"instance": instance.replace("\\", ""), "cell": cell, "clock": clock})
if not chains:
    fail(f"no chain in {args.chains}")

# netlist: cells, their pins, the loads and driver of each net, and assigns as plain links
with open(args.netlist) as handle:
    text = re.sub(r"//.*", "", handle.read())
cells = {}
loads = collections.defaultdict(list)
driver = {}
outputs = {"Y", "Q", "QN", "GCLK"}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\)\s*;", re.M | re.S)
for match in statement.finditer(text):
    cell, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body) if net.strip()}
    cells[instance] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))
for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
    loads[net_name(source)].append(("assign", net_name(target)))
    driver[net_name(target)] = ("assign", net_name(source))
if not cells:
    fail(f"no cell in {args.netlist}")


def is_buffer(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None


def next_scan_cells(net):
    """Scan inputs, lockup latch inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    queue = collections.deque([(net, 0)])
    seen = {net}
    while queue:
        current, inversions = queue.popleft()
        if current.startswith("scan_out["):
            found.append((current, None, inversions))
        for instance, pin in loads.get(current, []):
            if instance == "assign":
                step = [(pin, inversions)]
            else:
                cell, pins = cells[instance]
                if pin == "SI" or (instance.startswith("scan_lockup") and pin == "D"):
                    found.append((instance, pin, inversions))
                    continue
                if not is_buffer(cell) or pin != "A":
                    continue
                step = [(pins["Y"], inversions + cell.startswith(("INV", "CKINV")))]
            for following, count in step:
                if following not in seen:
                    seen.add(following)
                    queue.append((following, count))
    return found


def clock_port(net):
    """The port that a clock pin's net comes from, back through the tree's buffers and clock gates."""
    for _ in range(100):
        if net not in driver:
            return net
        instance, pin = driver[net]
        if instance == "assign":
            net = pin
            continue
        cell, pins = cells[instance]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif is_buffer(cell):
            net = pins.get("A")
        else:
            return None
    return None


# each chain traced hop by hop
rows = []
for chain in sorted(chains):
    order = chains[chain]
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    net = scan_in
    inversions = 0
    buffers = 0
    for position, entry in enumerate(order + [{"instance": scan_out}]):
        reached = next_scan_cells(net)
        if len(reached) != 1:
            names = ", ".join(name for name, _, _ in reached) or "nothing"
            fail(f"chain {chain} hop {position} from net {net} reaches {names}, expected {entry['instance']}")
        name, pin, hop_inversions = reached[0]
        if name != entry["instance"]:
            fail(f"chain {chain} position {position} is {name} in the netlist, {entry['instance']} in the chain table")
        inversions += hop_inversions
        if name == scan_out:
            break
        cell, pins = cells[name]
        if cell != entry["cell"]:
            fail(f"{name} is {cell} in the netlist, {entry['cell']} in the chain table")
        clock = clock_port(pins.get("CLK", ""))
        if clock != entry["clock"]:
            fail(f"{name} is clocked from {clock} in the netlist, {entry['clock']} in the chain table")
        if cell.startswith("SDFH"):
            net = pins["QN"]
            inversions += 1
        else:
            net = pins["Q"]

    flops = [entry for entry in order if entry["cell"].startswith("SDFH")]
    clocks = collections.Counter(entry["clock"] for entry in flops)
    lockups = [(position, entry) for position, entry in enumerate(order) if not entry["cell"].startswith("SDFH")]
    lockup = "none"
    if lockups:
        position, entry = lockups[0]
        lockup = f"``{entry['instance']}`` ({entry['cell']}, on {entry['clock']}) after flop {position}"
    rows.append((chain, scan_in, scan_out, len(flops),
                 ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())),
                 lockup, "inverted" if inversions % 2 else "true"))

lengths = [row[3] for row in rows]
with open(args.output, "w") as out:
    out.write(f""".. Generated by flow/scan_table.py from the stitcher's chain table and the hand-off netlist; do not edit.

Scan chains
===========

Kalyke-IFS has {len(rows)} scan chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths):,} in all. Shift
runs with ``scan_en`` and ``test_mode`` at 1 and with ``clk`` and ``pclk`` driven in phase at 100 MHz. Every
scan flop is an SDFH, which takes SI on the rising edge and drives QN, so data inverts at each flop. The last
column gives what ``scan_out`` shows of a bit shifted in at ``scan_in``, once as many shifts as the chain has
flops have passed. The lockup latch is transparent while its clock is low, so it holds the last ``clk`` flop's
bit across the rising edge and adds no shift cycle. The SRAM macros are not scanned.

Each chain was traced in the hand-off netlist from its ``scan_in`` pin to its ``scan_out`` pin, through the
hold buffers on its hops, and follows the stitch order flop by flop. The flow writes that order, with each
flop's name, to ``{args.chains}``.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - flops by clock
     - lockup latch
     - at scan out
""")
    for row in rows:
        chain, scan_in, scan_out, length, clocks, lockup, polarity = row
        out.write(f"   * - {chain}\n     - ``{scan_in}``\n     - ``{scan_out}``\n     - {length}\n"
                  f"     - {clocks}\n     - {lockup}\n     - {polarity}\n")
print(f"PASS scan table: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops traced, written to {args.output}")
