#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py  Chains traced from the netlist, shift bench and verdict
# -----------------------------------------------------------------------------

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, evaluate, read_liberty, read_netlist  # noqa: E402

SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
PATTERN_BITS = 256


# -----------------------------------------------------------------------------
# Cells on a chain
# -----------------------------------------------------------------------------

class Cells:
    def __init__(self, liberty):
        self.liberty = liberty
        self.pass_cells = {}
        self.flops = {}

    def inputs(self, master):
        return self.liberty[master].inputs

    def passing(self, master):
        """Inversion of a one-input cell whose output follows its input, else None."""
        if master not in self.pass_cells:
            cell = self.liberty[master]
            found = None
            if len(cell.inputs) == 1 and len(cell.functions) == 1 and cell.state is None:
                (output, function), = cell.functions.items()
                pin = cell.inputs[0]
                low, high = evaluate(function, {pin: 0}), evaluate(function, {pin: 1})
                if low != high:
                    found = (output, int(low))
            self.pass_cells[master] = found
        return self.pass_cells[master]

    def scan_flop(self, master):
        """Outputs and their inversion from SI, for a scan flop in shift."""
        if master not in self.flops:
            cell = self.liberty[master]
            found = None
            if SCAN_IN_PIN in cell.inputs and SCAN_ENABLE_PIN in cell.inputs and cell.state and cell.state[2]:
                state, inverse, next_state = cell.state
                others = [pin for pin in cell.inputs if pin not in (SCAN_IN_PIN, SCAN_ENABLE_PIN, *cell.clocks)]
                seen = set()
                for values in itertools.product((0, 1), repeat=len(others)):
                    inputs = dict(zip(others, values), **{SCAN_ENABLE_PIN: 1})
                    low = evaluate(next_state, dict(inputs, **{SCAN_IN_PIN: 0}))
                    high = evaluate(next_state, dict(inputs, **{SCAN_IN_PIN: 1}))
                    seen.add((low, high))
                if len(seen) != 1 or len({*seen.pop()}) != 2:
                    raise NetlistError(f"{master} does not load SI in shift")
                stored_inversion = int(evaluate(next_state, {SCAN_ENABLE_PIN: 1, SCAN_IN_PIN: 0,
                                                             **{pin: 0 for pin in others}}))
                found = {}
                for output, function in cell.functions.items():
                    low = evaluate(function, {state: 0, inverse: 1})
                    high = evaluate(function, {state: 1, inverse: 0})
                    if low != high:
                        found[output] = stored_inversion ^ int(low)
            self.flops[master] = found
        return self.flops[master]


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cells, blocks):
        self.modules = modules
        self.cells = cells
        self.blocks = blocks
        self.views = {}
        self.summaries = {}

    def view(self, name):
        """Readers of every net of a module, with nets joined through assigns."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)

        readers = {}
        for index, (instance, master, pins) in enumerate(module.instances):
            if master in self.modules:
                submodule = self.modules[master]
                for pin, bits in pins.items():
                    if submodule.directions.get(pin) != "input":
                        continue
                    port_bits = submodule.port_bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{instance}.{pin} has {len(bits)} bits, not {len(port_bits)}")
                    for port_bit, net in zip(port_bits, bits):
                        readers.setdefault(root(net), []).append((index, pin, port_bit))
            elif master in self.cells.liberty:
                for pin in self.cells.inputs(master):
                    if pins.get(pin):
                        readers.setdefault(root(pins[pin][0]), []).append((index, pin, None))
            else:
                raise NetlistError(f"{name}: {master} ({instance}) is neither a cell nor a module")

        self.views[name] = (root, readers)
        return self.views[name]

    def outputs_of(self, module, index, pin, port_bit):
        instance, master, pins = module.instances[index]
        bits = pins.get(pin, [])
        if port_bit is None:
            return bits[0] if bits else None
        return bits[self.modules[master].port_bits(pin).index(port_bit)]

    def follow(self, name, net, scan_out):
        """Next stop on a chain from a net, through buffers and inverters."""
        module = self.modules[name]
        root, readers = self.view(name)
        ends = {root(bit): bit for bit in module.port_bits(scan_out)}
        found = []
        queue = [(root(net), 0, [])]
        visited = set()
        while queue:
            net, inversion, path = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ends:
                found.append(("port", ends[net], inversion, path))
            for index, pin, port_bit in readers.get(net, []):
                instance, master, pins = module.instances[index]
                if master in self.modules:
                    scan_in, _ = self.blocks[master]
                    if pin == scan_in:
                        found.append(("block", (index, port_bit), inversion, path))
                    continue
                if pin == SCAN_IN_PIN and self.cells.scan_flop(master):
                    found.append(("flop", index, inversion, path))
                    continue
                passing = self.cells.passing(master)
                if passing and pins.get(passing[0]):
                    queue.append((root(pins[passing[0]][0]), inversion ^ passing[1], path + [instance]))
        if len(found) != 1:
            places = ", ".join(f"{kind} {where}" for kind, where, _, _ in found) or "nothing"
            raise NetlistError(f"{name}: the chain from {net} reaches {places}")
        return found[0]

    def trace(self, name, start, scan_out):
        """Flops, inversion and end port of the chain from an input port bit."""
        module = self.modules[name]
        net, flops, inversion = start, 0, 0
        while True:
            kind, where, path_inversion, path = self.follow(name, net, scan_out)
            inversion ^= path_inversion
            if kind == "port":
                return where, flops, inversion
            if kind == "flop":
                instance, master, pins = module.instances[where]
                outputs = [(pin, flip) for pin, flip in self.cells.scan_flop(master).items() if pins.get(pin)]
                if len(outputs) != 1:
                    raise NetlistError(f"{name}: scan flop {instance} drives {len(outputs)} outputs")
                pin, flip = outputs[0]
                flops += 1
                inversion ^= flip
                net = pins[pin][0]
                continue
            index, port_bit = where
            instance, master, pins = module.instances[index]
            inner_end, inner_flops, inner_inversion = self.summary(master, port_bit)
            flops += inner_flops
            inversion ^= inner_inversion
            net = self.outputs_of(module, index, self.blocks[master][1], inner_end)

    def summary(self, block, port_bit):
        key = (block, port_bit)
        if key not in self.summaries:
            self.summaries[key] = self.trace(block, port_bit, self.blocks[block][1])
        return self.summaries[key]


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

BENCH = """\
// Shift bench of {top}, written from its final netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int PATTERN = {pattern};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inversions}}};
  localparam int LONGEST = {longest};

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [LONGEST + PATTERN];
  int               compared [CHAINS];
  int               mismatches [CHAINS];
  logic [31:0]      lfsr [CHAINS];

  {top} dut (
{connections}
  );

  always #5 clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (mismatches[chain] < 4)
              $display("MISMATCH chain %0d cycle %0d out %b", chain, cycle, scan_out[chain]);
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d invert %0d compared %0d mismatches %0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


def prepare(args):
    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top}")
    cells = Cells(read_liberty(args.liberty))
    blocks = {}
    for entry in args.block:
        name, scan_in, scan_out = entry.split(":")
        if name not in modules:
            raise NetlistError(f"no netlist holds the block {name}")
        blocks[name] = (scan_in, scan_out)

    top = modules[args.top]
    scan_in_bits = top.port_bits(args.scan_in)
    scan_out_bits = top.port_bits(args.scan_out)
    if len(scan_in_bits) != args.chains or len(scan_out_bits) != args.chains:
        raise NetlistError(f"{args.top} has {len(scan_in_bits)} scan inputs and "
                           f"{len(scan_out_bits)} scan outputs, not {args.chains}")

    tracer = Tracer(modules, cells, blocks)
    chains = []
    for chain in range(args.chains):
        start = f"{args.scan_in}[{chain}]"
        end, flops, inversion = tracer.trace(args.top, start, args.scan_out)
        expected = f"{args.scan_out}[{chain}]"
        if end != expected:
            raise NetlistError(f"chain {chain} from {start} ends on {end}, not {expected}")
        if flops == 0:
            raise NetlistError(f"chain {chain} holds no flop")
        chains.append((flops, inversion))

    # Every other input is held low, and the clock gates are opened by the
    # test input.
    held = {args.clock: "clk", args.enable: "1'b1", args.test: "1'b1",
            args.scan_in: "scan_in", args.scan_out: "scan_out"}
    lines = []
    for port in top.ports:
        if port in held:
            lines.append(f"    .{port}({held[port]})")
        elif top.directions.get(port) == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    for port in held:
        if port not in top.ports:
            raise NetlistError(f"{args.top} has no port {port}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as bench:
        bench.write(BENCH.format(top=args.top, count=args.chains, pattern=PATTERN_BITS,
                                 lengths=", ".join(str(flops) for flops, _ in chains),
                                 inversions=", ".join(str(inversion) for _, inversion in chains),
                                 longest=max(flops for flops, _ in chains),
                                 connections=",\n".join(lines)))
    with open(os.path.join(args.out, "chains.txt"), "w") as listing:
        for chain, (flops, inversion) in enumerate(chains):
            listing.write(f"{chain} {flops} {inversion}\n")
    for chain, (flops, inversion) in enumerate(chains):
        print(f"Chain {chain}: {flops} flops, output {'inverted' if inversion else 'as shifted in'}")


def judge(args):
    chains = {}
    for line in open(os.path.join(args.out, "chains.txt")):
        chain, flops, inversion = map(int, line.split())
        chains[chain] = (flops, inversion)
    if len(chains) != args.chains:
        raise NetlistError(f"{len(chains)} chains listed, not {args.chains}")

    seen = {}
    done = False
    for line in open(args.log, errors="replace"):
        match = re.match(r"CHAIN (\d+) length (\d+) invert (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            chain, flops, inversion, compared, mismatches = map(int, match.groups())
            seen[chain] = (flops, inversion, compared, mismatches)
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done:
        raise NetlistError("the simulation did not finish")

    failed = 0
    for chain, (flops, inversion) in chains.items():
        result = seen.get(chain)
        if result is None:
            raise NetlistError(f"no result for chain {chain}")
        if result[:2] != (flops, inversion) or result[2] != PATTERN_BITS or result[3] != 0:
            failed += 1
            print(f"Chain {chain}: {result[3]} of {result[2]} bits wrong after {flops} flops")
    total = sum(flops for flops, _ in chains.values())
    print(f"Shifted {PATTERN_BITS} bits through each of {len(chains)} chains, {total} flops in all")
    print(f"CHECK scan_shift {len(chains) - failed} {len(chains)} {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["prepare", "judge"])
parser.add_argument("--out", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--top")
parser.add_argument("--netlist", action="append", default=[])
parser.add_argument("--liberty", action="append", default=[])
parser.add_argument("--block", action="append", default=[], help="MODULE:SCAN_IN:SCAN_OUT")
parser.add_argument("--clock", default="clk")
parser.add_argument("--scan-in")
parser.add_argument("--scan-out")
parser.add_argument("--enable")
parser.add_argument("--test")
parser.add_argument("--log")
args = parser.parse_args()

try:
    if args.step == "prepare":
        prepare(args)
        sys.exit(0)
    sys.exit(judge(args))
except (NetlistError, OSError, ValueError) as error:
    print(f"scan_shift.py: {error}")
    print(f"CHECK scan_shift 0 {args.chains} FAIL")
    sys.exit(1)
