#!/usr/bin/env python3
"""Generate rtl/rxd_schedule_pkg.sv, the solver lane's issue schedule.

The operation list of the specification (Solver operation list) is built as a
dependency graph, scheduled into the slots of a lane frame and given registers
of one context of the lane's register file. A pixel's operations span two lane
frames, and the lane runs frame 0 of one pixel and frame 1 of the pixel before
it in the same slots, so a slot holds at most one operation of either frame.

Timing model of the lane (cycles counted from slot 0 of the pixel's frame 0):

* an operation issued in cycle u reads its operands in cycle u. Its result sits
  in the multiply-add's result register in cycle u + FMA_LATENCY, where an
  operation issued in that cycle can take it (bypass), and is written into the
  register file at the end of that cycle;
* the bypass is used only inside one frame, so that the same table also runs in
  a longer frame with an idle tail (a dependency that crosses from frame 0 into
  frame 1 waits one cycle more and reads the register file);
* the load of a pixel writes its context in the LOAD_CYCLES cycles just before
  the pixel's frame 0, which is also the end of frame 1 of the pixel that held
  the context before. Every write of that pixel and its result come earlier;
* the seed of each pivot is formed by the lane as the pivot is loaded (d0) or
  written back (the capture flag), into a seed register of the context that
  the Newton operations read one cycle later at the earliest;
* every term of the error-bound test (y5 and the x written back with the norm
  flag) reaches the lane's accumulator before the score operation is written
  back, where the lane hands the score to the output;
* the conditioning test multiplies each L[i][j] as it is written back by the
  inverse's row j, which the L of column j - 1 complete, so the L of a column
  are written back in row order and all before any L of the next column.

The schedule is found by a seeded min-conflicts repair search (operations are
placed by deadline and evict the operations that they collide with). Seeds
are tried in order and the valid schedule with the fewest registers, then the
fewest operand sources, then the shortest length, is kept. Every schedule is
replayed cycle by cycle for each frame length before it is written. The script
exits with an error when no seed gives a schedule that fits.
"""

import argparse
import math
import pathlib
import random
import re
import sys
from collections import Counter
from dataclasses import dataclass, field

SIZE = 6
ISSUE_SLOTS = 120
ACCEPTED_LANES = range(3, 11)
WORDS_PER_LOAD_CYCLE = 3

ONE = "ONE"
MINUS_ZERO = "MINUS_ZERO"
BYPASS = "BYPASS"
SEED = "SEED"
CONSTANTS = (ONE, MINUS_ZERO)

ROOT = pathlib.Path(__file__).resolve().parent.parent


@dataclass
class Operation:
    name: str
    negate: bool
    a: str
    b: str
    c: str
    text: str
    capture: bool = False
    norm: int = -1
    lower: tuple = None
    predecessors: list = field(default_factory=list)
    successors: list = field(default_factory=list)


def loaded_words():
    """Names of the load words in load order: A in lower-triangle row order, then b."""
    names = ["A%d%d" % (i, j) for i in range(SIZE) for j in range(i + 1)]
    names += ["b%d" % i for i in range(SIZE)]
    return names


def seed_name(j):
    return "seed%d" % j


def build_operations():
    """The operation list of the specification, one entry per issue slot."""
    operations = []
    alias = {}

    def value(name):
        return alias.get(name, name)

    def issue(name, text, a, b=None, c=None, negate=False):
        operation = Operation(name=name, negate=negate,
                              a=value(a), b=value(b) if b else None,
                              c=value(c) if c else None, text=text)
        operations.append(operation)
        return operation

    # LDL' with Newton reciprocals of the pivots
    for j in range(SIZE):
        acc = "A%d%d" % (j, j)
        last = None
        for k in range(j):
            last = issue("d%d_%d" % (j, k), "d%d += -W%d%d*L%d%d" % (j, j, k, j, k),
                         "W%d%d" % (j, k), "L%d%d" % (j, k), acc, negate=True)
            acc = last.name
        if last is not None:
            last.capture = True
        alias["d%d" % j] = value(acc)
        x = seed_name(j)
        for n in range(2):
            e = issue("e%d_%d" % (j, n), "e = NFMA(d%d, x, 1.0)" % j,
                      "d%d" % j, x, ONE, negate=True).name
            x = issue("x%d_%d" % (j, n + 1), "x = FMA(x, e, x)" if n == 0 else "r%d = FMA(x, e, x)" % j,
                      x, e, x).name
        alias["r%d" % j] = x
        for i in range(j + 1, SIZE):
            acc = "A%d%d" % (i, j)
            for k in range(j):
                acc = issue("W%d%d_%d" % (i, j, k), "W%d%d += -W%d%d*L%d%d" % (i, j, i, k, j, k),
                            "W%d%d" % (i, k), "L%d%d" % (j, k), acc, negate=True).name
            alias["W%d%d" % (i, j)] = value(acc)
            issue("L%d%d" % (i, j), "L%d%d = MUL(W%d%d, r%d)" % (i, j, i, j, j),
                  "W%d%d" % (i, j), "r%d" % j, MINUS_ZERO).lower = (i, j)

    # Forward substitution
    alias["z0"] = "b0"
    for i in range(1, SIZE):
        acc = "b%d" % i
        for k in range(i):
            acc = issue("z%d_%d" % (i, k), "z%d += -L%d%d*z%d" % (i, i, k, k),
                        "L%d%d" % (i, k), "z%d" % k, acc, negate=True).name
        alias["z%d" % i] = acc

    # Weighted norm
    norms = []
    for j in range(SIZE):
        y = issue("y%d" % j, "y%d = MUL(z%d, r%d)" % (j, j, j), "z%d" % j, "r%d" % j, MINUS_ZERO)
    y.norm = SIZE - 1
    norms.append(y.name)
    s = issue("s0", "s = MUL(y0, z0)", "y0", "z0", MINUS_ZERO).name
    for j in range(1, SIZE):
        s = issue("s%d" % j, "s = FMA(y%d, z%d, s)" % (j, j), "y%d" % j, "z%d" % j, s).name

    # Back substitution, each x written back into the error-bound test
    alias["x%d" % (SIZE - 1)] = "y%d" % (SIZE - 1)
    for i in range(SIZE - 2, -1, -1):
        acc = "y%d" % i
        last = None
        for k in range(SIZE - 1, i, -1):
            last = issue("back%d_%d" % (i, k), "x%d += -L%d%d*x%d" % (i, k, i, k),
                         "L%d%d" % (k, i), "x%d" % k, acc, negate=True)
            acc = last.name
        last.norm = i
        norms.append(last.name)
        alias["x%d" % i] = acc

    # The score leaves after the last term of the test
    score = issue("score", "score = MUL(s, 1.0)", s, ONE, MINUS_ZERO).name

    return operations, score, norms


def read_package(path):
    text = path.read_text()
    constants = {}
    for name in ("FMA_LATENCY", "LOAD_CYCLES"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if not match:
            sys.exit("gen_schedule: %s not found in %s" % (name, path))
        constants[name] = int(match.group(1))
    return constants


class Graph:
    def __init__(self, operations, final_s, checks, latency):
        self.operations = operations
        self.by_name = {operation.name: operation for operation in operations}
        self.order = {operation.name: index for index, operation in enumerate(operations)}
        self.final_s = final_s
        self.checks = checks
        self.latency = latency
        self.ordering = {(check, final_s): 1 for check in checks}
        capture = {}
        for operation in operations:
            if operation.capture:
                capture[seed_name(int(operation.name[1]))] = operation.name
        for operation in operations:
            for source in (operation.a, operation.b, operation.c):
                if source in capture:
                    # the seed register is written at the end of the capture's write-back cycle
                    self.ordering[(capture[source], operation.name)] = latency + 1
                    source = capture[source]
                if source in self.by_name and source not in operation.predecessors:
                    operation.predecessors.append(source)
                    self.by_name[source].successors.append(operation.name)
        for check in checks:
            self.by_name[final_s].predecessors.append(check)
            self.by_name[check].successors.append(final_s)

        # The conditioning test reads the inverse's row j, which the L of
        # column j - 1 complete, with each L of column j, so each L issues
        # after the one above it in its column, and the first of a column
        # after the last of the column before
        lower = {operation.lower: operation.name for operation in operations if operation.lower is not None}
        for (i, j), name in lower.items():
            above = lower.get((i - 1, j)) if i - 1 > j else lower.get((SIZE - 1, j - 1))
            if above is not None:
                self.ordering[(above, name)] = 1
                self.by_name[name].predecessors.append(above)
                self.by_name[above].successors.append(name)

        # The readers of x5 cannot all issue in the cycle it is ready; stagger
        # them in the order their rows are needed, so that the deadlines hold
        last = checks[0]
        readers = [operation.name for operation in operations if operation.b == last and operation.name.startswith("back")]
        for rank, name in enumerate(sorted(readers, key=lambda n: -int(n[4]))):
            self.ordering[(last, name)] = latency + rank
        self.height = {}
        for operation in operations:
            self._height(operation.name)

    def distance(self, producer, consumer):
        return self.ordering.get((producer, consumer), self.latency)

    def _height(self, name):
        if name not in self.height:
            successors = self.by_name[name].successors
            self.height[name] = max([self.distance(name, s) + self._height(s) for s in successors],
                                    default=self.latency)
        return self.height[name]

    def readers(self, value):
        return [operation for operation in self.operations if value in (operation.a, operation.b, operation.c)]


class Schedule:
    """Operation issue cycles u in [0, 2 * slots) and the search that finds them."""

    def __init__(self, graph, slots, load_cycles):
        self.graph = graph
        self.slots = slots
        self.latency = graph.latency
        self.last_issue = 2 * slots - load_cycles - 1 - self.latency
        self.latest = {name: self.last_issue - (graph.height[name] - self.latency) for name in graph.height}

    def bypass_crosses(self, producer_cycle, consumer_cycle):
        return producer_cycle < self.slots <= consumer_cycle

    def earliest_after(self, producer, producer_cycle, consumer):
        distance = self.graph.distance(producer, consumer)
        cycle = producer_cycle + distance
        if distance == self.latency and self.bypass_crosses(producer_cycle, cycle):
            cycle += 1
        return cycle

    def latest_before(self, producer, consumer, consumer_cycle):
        distance = self.graph.distance(producer, consumer)
        cycle = consumer_cycle - distance
        if distance == self.latency and self.bypass_crosses(cycle, consumer_cycle):
            cycle -= 1
        return cycle

    def search(self, seed, budget):
        generator = random.Random(seed)
        graph = self.graph
        cycle_of = {}
        holder = {}
        rank = {name: (self.latest[name], graph.order[name]) for name in graph.height}
        key = rank.get
        queue = sorted(graph.height, key=key)

        def evict(name):
            del holder[cycle_of[name] % self.slots]
            del cycle_of[name]
            queue.append(name)

        for _ in range(budget):
            if not queue:
                return cycle_of
            name = queue.pop(0)
            operation = graph.by_name[name]
            low = max([self.earliest_after(p, cycle_of[p], name)
                       for p in operation.predecessors if p in cycle_of], default=0)
            high = min([self.latest[name]] + [self.latest_before(name, s, cycle_of[s])
                                              for s in operation.successors if s in cycle_of])
            if low > high:
                low = min(low, self.latest[name])
                high = low
            free = [u for u in range(low, high + 1) if u % self.slots not in holder]
            if free:
                cycle = free[0] if generator.random() < 0.8 else generator.choice(free[:4])
            else:
                cycle = generator.randint(low, high)
                evict(holder[cycle % self.slots])
                # a late predecessor that could issue earlier pins the window; place it again
                binding = [p for p in operation.predecessors if p in cycle_of
                           and self.earliest_after(p, cycle_of[p], name) == low]
                if binding and generator.random() < 0.3:
                    evict(generator.choice(binding))
            cycle_of[name] = cycle
            holder[cycle % self.slots] = name
            for successor in operation.successors:
                if successor in cycle_of and self.earliest_after(name, cycle, successor) > cycle_of[successor]:
                    evict(successor)
            for predecessor in operation.predecessors:
                if predecessor in cycle_of and self.earliest_after(predecessor, cycle_of[predecessor], name) > cycle:
                    evict(predecessor)
            queue.sort(key=key)
        return None


class Allocation:
    """Registers of one context and the operand sources of each port."""

    def __init__(self, graph, schedule, cycle_of, frames):
        self.graph = graph
        self.schedule = schedule
        self.cycle_of = cycle_of
        self.frames = frames
        self.latency = graph.latency
        self.register = {}
        self.swapped = {operation.name: False for operation in graph.operations}
        for _ in range(2):
            self._allocate()
            self._orient()

    def absolute(self, u, frame):
        return u if u < self.schedule.slots else u - self.schedule.slots + frame

    def bypassed(self, value, consumer):
        producer = self.graph.by_name.get(value)
        return producer is not None and self.cycle_of[consumer] == self.cycle_of[value] + self.latency

    def lifetimes(self, value):
        """Per frame length, the cycle after whose end the value is written and its last read."""
        spans = {}
        if value.startswith("seed"):
            return None
        reads = [reader.name for reader in self.graph.readers(value) if not self.bypassed(value, reader.name)]
        if not reads:
            return None
        for frame in self.frames:
            if value in self.graph.by_name:
                written = self.absolute(self.cycle_of[value], frame) + self.latency
            else:
                written = -1
            spans[frame] = (written, max(self.absolute(self.cycle_of[r], frame) for r in reads))
        return spans

    def _allocate(self):
        words = loaded_words()
        values = []
        for value in words + [operation.name for operation in self.graph.operations]:
            spans = self.lifetimes(value)
            if spans is not None:
                values.append((value, spans))
        values.sort(key=lambda item: (item[1][self.frames[0]][0], words.index(item[0]) if item[0] in words else 0))
        occupants = {}
        pairs = set()
        self.register = {}
        for value, spans in values:
            ports = self.reader_ports(value)
            if value in words:
                register = words.index(value)
            else:
                # Of the free registers, take the one whose operand muxes already reach it
                free = [r for r in sorted(occupants) if self._fits(occupants[r], spans)]
                if free:
                    register = min(free, key=lambda r: (len({(r, p) for p in ports} - pairs), r))
                else:
                    register = len(occupants)
            self.register[value] = register
            occupants.setdefault(register, []).append(spans)
            pairs |= {(register, p) for p in ports}
        self.count = len(occupants)

    def reader_ports(self, value):
        ports = set()
        for reader in self.graph.readers(value):
            if self.bypassed(value, reader.name):
                continue
            swapped = self.swapped[reader.name]
            if reader.a == value:
                ports.add(1 if swapped else 0)
            if reader.b == value:
                ports.add(0 if swapped else 1)
            if reader.c == value:
                ports.add(2)
        return ports

    def _fits(self, others, spans):
        for other in others:
            for frame in self.frames:
                written, last = spans[frame]
                other_written, other_last = other[frame]
                if not (last <= other_written or other_last <= written):
                    return False
        return True

    def source(self, operation, port):
        value = getattr(operation, port)
        if value is None:
            return None
        if value in CONSTANTS:
            return value
        if value.startswith("seed"):
            return SEED
        if self.bypassed(value, operation.name):
            return BYPASS
        return self.register[value]

    def ports(self, operation):
        a = self.source(operation, "a")
        b = self.source(operation, "b")
        if self.swapped[operation.name]:
            a, b = b, a
        return a, b, self.source(operation, "c")

    def port_sets(self):
        sets = (set(), set(), set())
        for operation in self.graph.operations:
            for index, source in enumerate(self.ports(operation)):
                if source is not None:
                    sets[index].add(source)
        return sets

    def _orient(self):
        # The product commutes, so either multiplicand may use port a
        counts = (Counter(), Counter(), Counter())
        plain = {}
        for operation in self.graph.operations:
            plain[operation.name] = (self.source(operation, "a"), self.source(operation, "b"))
            for index, source in enumerate(self.ports(operation)):
                if source is not None:
                    counts[index][source] += 1
        for _ in range(4):
            for operation in self.graph.operations:
                a, b = plain[operation.name]
                current = (b, a) if self.swapped[operation.name] else (a, b)
                for index in (0, 1):
                    counts[index][current[index]] -= 1
                    if counts[index][current[index]] == 0:
                        del counts[index][current[index]]
                straight = (a not in counts[0]) + (b not in counts[1])
                crossed = (b not in counts[0]) + (a not in counts[1])
                self.swapped[operation.name] = crossed < straight
                chosen = (b, a) if self.swapped[operation.name] else (a, b)
                for index in (0, 1):
                    counts[index][chosen[index]] += 1
        self.sources = []
        for port_set in self.port_sets():
            registers = sorted(s for s in port_set if isinstance(s, int))
            specials = [s for s in (BYPASS, ONE, MINUS_ZERO, SEED) if s in port_set]
            self.sources.append(registers + specials)

    def source_total(self):
        return sum(len(sources) for sources in self.sources)


def replay(graph, schedule, allocation, frame, load_cycles, pixels=5):
    """Run one lane cycle by cycle with symbolic values and check every read."""
    slots = schedule.slots
    latency = graph.latency
    words = loaded_words()
    table = {}
    for operation in graph.operations:
        u = allocation.cycle_of[operation.name]
        table[u % slots] = (operation, u >= slots)
    files = [dict(), dict()]
    pending = {}
    result = None
    checked = {}
    errors = []
    emitted = []
    side_written = {}

    def expected(value, pixel):
        return (value, pixel)

    for cycle in range(-load_cycles, (pixels + 1) * frame):
        frame_index, slot = divmod(cycle, frame)
        writes = []

        # load of the next pixel, LOAD_CYCLES cycles before its frame
        next_pixel = (cycle + load_cycles) // frame
        offset = (cycle + load_cycles) % frame
        if next_pixel < pixels and offset < load_cycles:
            context = next_pixel % 2
            if offset == 0:
                side_written[context] = (cycle, next_pixel)
            for word in range(WORDS_PER_LOAD_CYCLE * offset, WORDS_PER_LOAD_CYCLE * (offset + 1)):
                writes.append((context, word, (words[word], next_pixel), "load"))
                if words[word] == "A00":
                    writes.append((context, SEED, (seed_name(0), next_pixel), "load"))

        # issue
        result = pending.pop(cycle, None)
        if slot < slots and slot in table:
            operation, previous = table[slot]
            pixel = frame_index - 1 if previous else frame_index
            if 0 <= pixel < pixels:
                context = pixel % 2
                values = []
                for source in allocation.ports(operation):
                    if source is None:
                        values.append(None)
                    elif source in CONSTANTS:
                        values.append(source)
                    elif source == BYPASS:
                        values.append(result[1] if result else None)
                    elif source == SEED:
                        values.append(files[context].get(SEED))
                    else:
                        values.append(files[context].get(source))
                want = [operation.a, operation.b, operation.c]
                if allocation.swapped[operation.name]:
                    want[0], want[1] = want[1], want[0]
                for got, value in zip(values, want):
                    if value is None:
                        continue
                    target = value if value in CONSTANTS else expected(value, pixel)
                    if got != target:
                        errors.append("frame %d cycle %d: %s of pixel %d read %s, wanted %s"
                                      % (frame, cycle, operation.name, pixel, got, target))
                pending[cycle + latency] = (operation, expected(operation.name, pixel), context, pixel)

        # write-back
        if result is not None:
            operation, value, context, pixel = result
            if operation.name in allocation.register:
                writes.append((context, allocation.register[operation.name], value, "result"))
            if operation.capture:
                writes.append((context, SEED, (seed_name(int(operation.name[1])), pixel), "result"))
            if operation.name in graph.checks:
                checked.setdefault(pixel, set()).add(operation.name)
            if operation.name == graph.final_s:
                missing = set(graph.checks) - checked.get(pixel, set())
                if missing:
                    errors.append("frame %d: %s of pixel %d not checked before its score"
                                  % (frame, ", ".join(sorted(missing)), pixel))
                written = side_written.get(context)
                if written is None or written[1] != pixel:
                    errors.append("frame %d: side bits of pixel %d overwritten before its score" % (frame, pixel))
                emitted.append(pixel)

        loaded = {w[0] for w in writes if w[3] == "load"}
        for context, register, value, kind in writes:
            if kind == "result" and context in loaded:
                errors.append("frame %d cycle %d: result written into context %d while it loads"
                              % (frame, cycle, context))
            files[context][register] = value

    if emitted != list(range(pixels)):
        errors.append("frame %d: scores of pixels %s left, wanted %s" % (frame, emitted, list(range(pixels))))
    return errors


def frames_for(slots):
    frames = {slots}
    for lanes in ACCEPTED_LANES:
        frame = lanes * math.ceil(ISSUE_SLOTS / lanes)
        if frame >= slots:
            frames.add(frame)
    return sorted(frames)


def check_schedule(graph, schedule, cycle_of):
    errors = []
    used = {}
    for name, u in cycle_of.items():
        if not 0 <= u <= schedule.last_issue:
            errors.append("%s issues at %d, after the last cycle %d" % (name, u, schedule.last_issue))
        slot = u % schedule.slots
        if slot in used:
            errors.append("%s and %s share slot %d" % (name, used[slot], slot))
        used[slot] = name
        for predecessor in graph.by_name[name].predecessors:
            if schedule.earliest_after(predecessor, cycle_of[predecessor], name) > u:
                errors.append("%s issues before %s is ready" % (name, predecessor))
    return errors


def find_schedule(graph, slots, load_cycles, frames, seeds, budget):
    schedule = Schedule(graph, slots, load_cycles)
    best = None
    for seed in range(seeds):
        cycle_of = schedule.search(seed, budget)
        if cycle_of is None or len(cycle_of) != len(graph.operations):
            continue
        if check_schedule(graph, schedule, cycle_of):
            continue
        allocation = Allocation(graph, schedule, cycle_of, frames)
        rank = (allocation.count, allocation.source_total(), max(cycle_of.values()), seed)
        if best is None or rank < best[0]:
            best = (rank, allocation)
    return schedule, best


def diagonal_index(operation):
    """Index of the diagonal entry A[i][i] that the write-back's test reads (A[j][j] for L[i][j])."""
    if operation.norm >= 0:
        return operation.norm
    if operation.capture:
        return int(operation.name[1])
    if operation.lower is not None:
        return operation.lower[1]
    return 0


def row_index(operation):
    """Row i of an L[i][j], whose A[i][i] the conditioning test reads."""
    return operation.lower[0] if operation.lower is not None else 0


def check_columns(graph, cycle_of):
    """Exits if the L of two columns interleave in write-back order."""
    columns = {}
    for operation in graph.operations:
        if operation.lower is not None:
            columns.setdefault(operation.lower[1], []).append(cycle_of[operation.name])
    for j in sorted(columns):
        if j + 1 in columns and max(columns[j]) >= min(columns[j + 1]):
            sys.exit("gen_schedule: the L of column %d are not all written back before column %d" % (j, j + 1))


def width(count):
    return max(1, math.ceil(math.log2(count))) if count > 1 else 1


def source_code(source):
    if source == BYPASS:
        return "SOURCE_BYPASS"
    if source == ONE:
        return "SOURCE_ONE"
    if source == MINUS_ZERO:
        return "SOURCE_MINUS_ZERO"
    if source == SEED:
        return "SOURCE_SEED"
    return str(source)


def emit_package(graph, schedule, allocation, frames, command):
    slots = schedule.slots
    register_bits = width(allocation.count)
    port_names = ("A", "B", "C")
    lines = []
    lines.append("// Generated by scripts/gen_schedule.py from the specification's solver operation list; do not edit.")
    lines.append("// Command: %s" % command)
    lines.append("")
    lines.append("package rxd_schedule_pkg;")
    lines.append("")
    lines.append("  // table")
    lines.append("  localparam int SLOTS = %d;" % slots)
    lines.append("  localparam int SLOT_BITS = %d;" % width(max(frames)))
    lines.append("  localparam int REGISTERS = %d;" % allocation.count)
    lines.append("  localparam int REGISTER_BITS = %d;" % register_bits)
    last_issue = max(allocation.cycle_of.values())
    lines.append("  localparam int LAST_ISSUE = %d;" % last_issue)
    lines.append("  localparam int LAST_WRITE = %d;" % (last_issue + graph.latency))
    lines.append("")
    lines.append("  // operand source codes beside register numbers")
    lines.append("  localparam int SOURCE_BYPASS = 64;")
    lines.append("  localparam int SOURCE_ONE = 65;")
    lines.append("  localparam int SOURCE_MINUS_ZERO = 66;")
    lines.append("  localparam int SOURCE_SEED = 67;")
    lines.append("")
    lines.append("  // load words of the diagonal of A")
    diagonal = ", ".join(str(loaded_words().index("A%d%d" % (i, i))) for i in range(SIZE))
    lines.append("  localparam int DIAGONAL_WORD [%d] = '{%s};" % (SIZE, diagonal))
    for name, sources in zip(port_names, allocation.sources):
        lines.append("")
        lines.append("  // port %s sources" % name.lower())
        lines.append("  localparam int %s_SOURCES = %d;" % (name, len(sources)))
        lines.append("  localparam int %s_BITS = %d;" % (name, width(len(sources))))
        codes = ", ".join(source_code(s) for s in sources)
        lines.append("  localparam int %s_SOURCE [%s_SOURCES] = '{%s};" % (name, name, codes))
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    logic valid;")
    lines.append("    logic previous;")
    lines.append("    logic negate;")
    lines.append("    logic write;")
    lines.append("    logic capture;")
    lines.append("    logic norm;")
    lines.append("    logic emit;")
    lines.append("    logic [2:0] diagonal_index;")
    lines.append("    logic lower;")
    lines.append("    logic [2:0] row_index;")
    for name in port_names:
        lines.append("    logic [%s_BITS-1:0] source_%s;" % (name, name.lower()))
    lines.append("    logic [REGISTER_BITS-1:0] destination;")
    lines.append("  } slot_t;")
    lines.append("")
    lines.append("  function automatic slot_t slot_entry(input logic [SLOT_BITS-1:0] slot);")
    lines.append("    slot_t entry;")
    lines.append("    entry = '0;")
    lines.append("    case (slot)")
    check_columns(graph, allocation.cycle_of)
    by_slot = {}
    for operation in graph.operations:
        by_slot[allocation.cycle_of[operation.name] % slots] = operation
    for slot in range(slots):
        operation = by_slot.get(slot)
        if operation is None:
            continue
        u = allocation.cycle_of[operation.name]
        sources = allocation.ports(operation)
        indices = []
        for port_sources, source in zip(allocation.sources, sources):
            indices.append(port_sources.index(source) if source is not None else 0)
        writes = operation.name in allocation.register
        fields = [
            "1'b1",
            "1'b%d" % (u >= slots),
            "1'b%d" % operation.negate,
            "1'b%d" % writes,
            "1'b%d" % operation.capture,
            "1'b%d" % (operation.norm >= 0),
            "1'b%d" % (operation.name == graph.final_s),
            "3'd%d" % diagonal_index(operation),
            "1'b%d" % (operation.lower is not None),
            "3'd%d" % row_index(operation),
        ]
        for name, index in zip(port_names, indices):
            fields.append("%s_BITS'(%d)" % (name, index))
        fields.append("REGISTER_BITS'(%d)" % (allocation.register[operation.name] if writes else 0))
        lines.append("      %d: entry = '{%s};  // %d: %s"
                     % (slot, ", ".join(fields), u, operation.text))
    lines.append("      default: entry = '0;")
    lines.append("    endcase")
    lines.append("    return entry;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def report(graph, schedule, allocation, frames):
    last_issue = max(allocation.cycle_of.values())
    print("operations %d in %d slots, frames %s" % (len(graph.operations), schedule.slots, frames))
    print("critical path %d cycles, last issue %d, last write-back %d (limit %d)"
          % (max(graph.height.values()), last_issue, last_issue + graph.latency,
             schedule.last_issue + graph.latency))
    print("registers per context %d, operand sources a %d, b %d, c %d"
          % (allocation.count, *[len(s) for s in allocation.sources]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", type=pathlib.Path, default=ROOT / "rtl" / "rxd_pkg.sv")
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "rtl" / "rxd_schedule_pkg.sv")
    parser.add_argument("--frame", type=int, default=ISSUE_SLOTS,
                        help="slots of the table; longer frames of the accepted lane counts are checked too")
    parser.add_argument("--seeds", type=int, default=600)
    parser.add_argument("--budget", type=int, default=5000, help="placements per seed")
    parser.add_argument("--check", action="store_true",
                        help="compare with the output file instead of writing it")
    arguments = parser.parse_args()

    constants = read_package(arguments.package)
    operations, final_s, checks = build_operations()
    if len(operations) > arguments.frame:
        sys.exit("gen_schedule: %d operations do not fit %d slots" % (len(operations), arguments.frame))
    graph = Graph(operations, final_s, checks, constants["FMA_LATENCY"])
    frames = frames_for(arguments.frame)
    schedule, best = find_schedule(graph, arguments.frame, constants["LOAD_CYCLES"], frames,
                                   arguments.seeds, arguments.budget)
    if best is None:
        sys.exit("gen_schedule: no schedule of %d operations fits %d slots with the last issue at %d "
                 "(critical path %d) after %d seeds"
                 % (len(operations), arguments.frame, schedule.last_issue,
                    max(graph.height.values()), arguments.seeds))
    allocation = best[1]

    errors = []
    for frame in frames:
        errors += replay(graph, schedule, allocation, frame, constants["LOAD_CYCLES"])
    if errors:
        for error in errors[:20]:
            print("gen_schedule: " + error, file=sys.stderr)
        sys.exit("gen_schedule: the replay found %d errors" % len(errors))

    report(graph, schedule, allocation, frames)
    command = "scripts/gen_schedule.py --frame %d --seeds %d --budget %d" % (
        arguments.frame, arguments.seeds, arguments.budget)
    text = emit_package(graph, schedule, allocation, frames, command)
    if arguments.check:
        if not arguments.output.exists() or arguments.output.read_text() != text:
            sys.exit("gen_schedule: %s differs from the generated schedule" % arguments.output)
        print("gen_schedule: %s is up to date" % arguments.output)
        return
    arguments.output.write_text(text)
    print("gen_schedule: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
