#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist_sim  # noqa: E402

# The nets of release 1.2's top that the change taps, found by their function in its netlist: registers by name,
# everything else by simulating the netlist on patterns that set those registers and matching each net's values
# against the function it must carry. Every role must be found, or the stage stops.

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--tcl", required=True, help="roles and nets, for the ECO stage")
parser.add_argument("--report", required=True)
parser.add_argument("--patterns", type=int, default=4096)
args = parser.parse_args()

netlist = netlist_sim.Netlist(args.netlist, "bf_top")
cells = netlist_sim.read_liberty(netlist_sim.kit_liberty_files(args.lib_dir), netlist.masters())
simulator = netlist_sim.Simulator(netlist, cells)
PATTERNS = args.patterns
MASK = (1 << PATTERNS) - 1
generator = random.Random(7)
lines = []


def say(text):
    lines.append(text)
    print(text)


# REGISTERS BY NAME
# Yosys keeps a register's RTL name on its flop, with a suffix after '$'. The flops have QN only and store the
# register's value, so QN carries its complement.
flops = {}
for name, (cell, pins) in netlist.instances.items():
    if cells.get(cell, {}).get("sequential") and "QN" in pins:
        flops[name.split("$")[0]] = (name, pins)


def register(rtl_name):
    if rtl_name not in flops:
        sys.exit(f"register {rtl_name} not found in {args.netlist}")
    return flops[rtl_name]


def register_qn(rtl_name):
    return register(rtl_name)[1]["QN"]


def word_qn(prefix, width):
    return [register_qn(f"{prefix}[{bit}]") for bit in range(width)]


# PATTERNS
def bits_of(values, width):
    """Per-bit pattern ints of a list of unsigned values, one value a pattern."""
    planes = [0] * width
    for index, value in enumerate(values):
        for bit in range(width):
            if (value >> bit) & 1:
                planes[bit] |= 1 << index
    return planes


def set_register_word(given, qn_nets, values):
    for net, plane in zip(qn_nets, bits_of(values, len(qn_nets))):
        given[net] = MASK ^ plane


def matches(values, target, care=MASK):
    """Nets equal to target (polarity 1) or its complement (polarity 0) on every pattern in care."""
    found = []
    for net, value in values.items():
        if (value ^ target) & care == 0:
            found.append((net, 1))
        elif (value ^ target ^ MASK) & care == 0:
            found.append((net, 0))
    return found


def signal(values_list):
    return sum(1 << index for index, value in enumerate(values_list) if value)


roles = {}
flop_roles = {}


def candidates(role, found, polarity=1):
    """Every net that carries the role's function in the wanted polarity, the register output first."""
    nets = [net for net, sign in found if sign == polarity and not net.startswith("1'")]
    nets.sort(key=lambda net: (net not in simulator.sources, net))
    if not nets:
        sys.exit(f"no net carries {role}")
    roles[role] = nets
    say(f"{role:18} {len(nets):3} nets: {' '.join(nets[:4])}{' ...' if len(nets) > 4 else ''}")



# OUTPUT STAGE
# Each part's A3 sum (22 bits) is set to values around the clamp edges, so that every decision of A4 is met.
SUM_WIDTH = 22
QUOTIENT_WIDTH = SUM_WIDTH - 3
edges = [32765, 32766, 32767, 32768, 32769, 65535, 65536, -32767, -32768, -32769, -32770, -65536, -65537, 0, -1,
         (1 << (QUOTIENT_WIDTH - 1)) - 1, -(1 << (QUOTIENT_WIDTH - 1))]
totals = [[0] * PATTERNS for _ in range(4)]
for part in range(4):
    for index in range(PATTERNS):
        if generator.random() < 0.7:
            quotient = generator.choice(edges)
            total = (quotient << 3) | generator.randrange(8)
        else:
            total = generator.randrange(-(1 << (SUM_WIDTH - 1)), 1 << (SUM_WIDTH - 1))
        totals[part][index] = total & ((1 << SUM_WIDTH) - 1)

# Every reset register reads 0, so that the registers' synchronous clears are off.
quiet = {}
for rtl_name, (flop_name, pins) in flops.items():
    if re.search(r"(^|[._])(rst|reset|tile_rst)|_reset_|run_hold", rtl_name):
        quiet[pins["QN"]] = MASK

a3 = word_qn("u_output.u_a3.q", 4 * SUM_WIDTH)
given = dict(quiet)
for part in range(4):
    set_register_word(given, a3[part * SUM_WIDTH:(part + 1) * SUM_WIDTH], totals[part])
values = simulator.run(given, PATTERNS, seed=11)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def decisions(total):
    value = signed(total, SUM_WIDTH)
    quotient = value >> 3
    remainder = value & 7
    round_up = remainder > 4 or (remainder == 4 and (quotient & 1) == 1)
    rounded = quotient + round_up
    q = quotient & ((1 << QUOTIENT_WIDTH) - 1)
    high_bits = (q >> 15) & 7
    low_ones = (q & 0x7FFF) == 0x7FFF
    above = quotient >= 32767
    below = quotient < -32768
    return {
        "above": above,
        "below": below,
        "clamped": rounded > 32767 or rounded < -32768,
        "round_up": round_up,
        "high_or": high_bits != 0,
        "low_ones": low_ones,
        "low_7fff": (q & 0xFFFF) == 0x7FFF,
        "above_exact": rounded > 32767,
        "below_exact": rounded < -32768,
        "edge_high": quotient == 32767 and not round_up,
        "edge_low": quotient == -32769 and round_up,
    }


# The A4 register's inputs confirm the polarity: the sum register's QN carries the complement of its value.
beam_next_ok = 0
for part in range(4):
    expected = []
    for index in range(PATTERNS):
        value = signed(totals[part][index], SUM_WIDTH)
        quotient = value >> 3
        remainder = value & 7
        rounded = quotient + (remainder > 4 or (remainder == 4 and (quotient & 1) == 1))
        expected.append(max(-32768, min(32767, rounded)) & 0xFFFF)
    for bit in range(16):
        flop_name, pins = register(f"u_output.u_a4.q[{part * 16 + bit}]")
        if values[pins["D"]] == signal([(word >> bit) & 1 for word in expected]):
            beam_next_ok += 1
if beam_next_ok != 64:
    sys.exit(f"only {beam_next_ok} of the 64 A4 inputs match the rounded and clamped sums: the simulation or "
             f"the register polarity is wrong")
say("A4 inputs: 64 of 64 match the rounded and clamped sums of the patterns")

carry_found = 0
for part in range(4):
    per_pattern = [decisions(total) for total in totals[part]]
    carry = signal([entry["round_up"] and entry["low_ones"] for entry in per_pattern])
    found = matches(values, carry)
    candidates(f"carry15_n[{part}]", found, 0)
    for bit, label in ((21, "sign_n"), (20, "bit20_n"), (19, "bit19_n"), (18, "bit18_n")):
        candidates(f"{label}[{part}]", [(a3[part * SUM_WIDTH + bit], 1)])
candidates("run_n", [(register_qn("u_port.run"), 1)])
candidates("valid_a3_n", [(register_qn("u_valid_pipeline.u_valid.q[13]"), 1)])

# RING REGISTERS
# Frames are set up in the ring interface's delay line (stage s, bit b is stage_data[0][16 s + b] after
# synthesis), with a whole frame at the input in most patterns, and the reset registers free.
given = {}
framed = [generator.random() < 0.6 for _ in range(PATTERNS)]


def set_bits(rtl_name, bits):
    given[register_qn(rtl_name)] = MASK ^ signal(bits)


def stage_bit(stage, bit):
    return f"u_control.u_ring_if.stage_data[0][{16 * stage + bit}]"


for stage in range(3):
    set_bits(f"u_control.u_ring_if.stage_valid[{stage}]", [f or generator.random() < 0.5 for f in framed])
set_bits("u_control.u_ring_if.stage_sof[2]", [f or generator.random() < 0.5 for f in framed])
for stage in (0, 1):
    set_bits(f"u_control.u_ring_if.stage_sof[{stage}]", [not f and generator.random() < 0.5 for f in framed])
addresses = [generator.choice([0, 0, 1, 1, 2, 3, 4, 5, 6, 0x8001]) if generator.random() < 0.8
             else generator.randrange(1 << 16) for _ in range(PATTERNS)]
commands = [(generator.randrange(4) << 4) | (0 if f else generator.randrange(16))
            | (int(generator.random() < 0.2) << 7) | (generator.randrange(256) << 8) for f in framed]
low_data = [generator.randrange(1 << 16) for _ in range(PATTERNS)]
for bit in range(16):
    set_bits(stage_bit(1, bit), [(value >> bit) & 1 for value in addresses])
    set_bits(stage_bit(2, bit), [(value >> bit) & 1 for value in commands])
    set_bits(stage_bit(0, bit), [(value >> bit) & 1 for value in low_data])
in_valid = [f or generator.random() < 0.5 for f in framed]
in_sof = [not f and generator.random() < 0.5 for f in framed]
given["ring_in_valid"] = signal(in_valid)
given["ring_in_sof"] = signal(in_sof)
values = simulator.run(given, PATTERNS, seed=13)


def register_values(rtl_name):
    value = MASK ^ values[register_qn(rtl_name)]
    return [(value >> index) & 1 for index in range(PATTERNS)]


stage_valid = [register_values(f"u_control.u_ring_if.stage_valid[{stage}]") for stage in range(3)]
stage_sof = [register_values(f"u_control.u_ring_if.stage_sof[{stage}]") for stage in range(3)]
whole = [stage_valid[2][i] and stage_sof[2][i] and stage_valid[1][i] and not stage_sof[1][i]
         and stage_valid[0][i] and not stage_sof[0][i] and in_valid[i] and not in_sof[i] for i in range(PATTERNS)]
access = [whole[i] and not (commands[i] >> 7) & 1 and (commands[i] & 15) == 0 for i in range(PATTERNS)]
operation = [(command >> 4) & 3 for command in commands]
read_back = [access[i] and operation[i] == 0 for i in range(PATTERNS)]
status_write = [access[i] and operation[i] == 1 and addresses[i] == 1 for i in range(PATTERNS)]
say(f"ring patterns: {sum(read_back)} read backs, {sum(status_write)} writes to STATUS of {PATTERNS}")
candidates("read_back", matches(values, signal(read_back)), 1)
status_address = matches(values, signal([address == 1 for address in addresses]))
candidates("addr_status", status_address, 1)
candidates("addr_status_n", status_address, 0)
candidates("addr_id", matches(values, signal([address == 0 for address in addresses])), 1)
candidates("status_write_n", matches(values, signal(status_write)), 0)
candidates("wdata12_n", [(register_qn(stage_bit(0, 12)), 1)])
for bit, role in ((12, "rdata12_d"), (1, "rdata1_d"), (0, "rdata0_d")):
    flop_name, pins = register(stage_bit(1, bit))
    candidates(role, [(pins["D"], 1)])
    flop_roles[role] = flop_name

# RESETS
values = simulator.run({}, PATTERNS, seed=17)


def register_value(rtl_name):
    return MASK ^ values[register_qn(rtl_name)]


core_clear = register_value("u_control.u_core_reset_sync.rst") | register_value("u_control.u_ring_reset_core_hold.q")
ring_clear = register_value("u_control.u_ring_reset_sync.rst") | register_value("u_control.u_core_reset_ring_hold.q")
candidates("core_clear", matches(values, core_clear), 1)
candidates("ring_clear", matches(values, ring_clear), 1)
candidates("ring_rst_n", matches(values, register_value("u_control.u_ring_reset_sync.rst")), 0)

# OUTPUT
with open(args.tcl, "w") as out:
    out.write("# Written by eco/beam_sat/find_nets.py from " + args.netlist + "\n")
    for role in sorted(roles):
        out.write(f"dict set design_nets {{{role}}} {{{' '.join(roles[role])}}}\n")
    for role in sorted(flop_roles):
        out.write(f"dict set design_flops {{{role}}} {{{flop_roles[role]}}}\n")
with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
