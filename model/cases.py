# Testbench case generator

import argparse
import math
import os
import sys

import numpy as np

import pimc_model
import timing
import traffic
from pimc_model import ADDRESS

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

NCO_STEP = 0x0A3D70A4
GUARD = 2
P0 = 0x10000000
MEAS_VAR = 0x00000400
PROC_VAR = 0x00000100
CAPPED_PROC_VAR = 0x00010000
CYCLE_LIMIT = 25000
DIRECTORY_LIMIT = 3 * 1024 * 1024

# AXI transfers stay this far apart so that each one completes alone.
AXI_SPACING = 8

# A status read is placed where its register holds for this many cycles
# on either side, because the testbench samples it at one axi_clk edge.
READ_GUARD = 10

LOUD_DBFS = 6.0

AXI_RESET_MIN = 4

END_READS = ("ID", "CONTROL", "DELAY", "STATUS", "SPACING", "GAIN_STEP0", "GAIN_STEP1",
             "UPDATES0", "UPDATES1", "UPDATE_LAT", "RX_COUNT")


class SteeredPimc(pimc_model.Pimc):
    """Model that sets each accepted RX sample from the state of the block.

    steer(model, args) returns the RX arguments to use. The values taken
    are kept by rx_valid cycle, so that the case file can carry them.
    """

    def __init__(self, steer, **options):
        super().__init__(**options)
        self.steer = steer
        self.steered = {}

    def _rx(self, cycle, args):
        args = tuple(self.steer(self, args))
        self.steered[cycle - timing.INPUT_STAGE] = args
        super()._rx(cycle, args)


class Case:
    def __init__(self, name, seed, changes=frozenset(), steering=None):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.changes = frozenset(changes)
        self.steering = steering
        self.events = []
        self.wanted_reads = []
        self.axi_cycles = []

    def write(self, cycle, name, value):
        cycle = self.axi_slot(cycle)
        self.events.append((cycle, "WR", (ADDRESS[name], value)))
        return cycle

    def axi_slot(self, cycle):
        """First even cycle from the given one that keeps AXI transfers apart."""
        cycle += cycle & 1
        while any(abs(cycle - other) < AXI_SPACING for other in self.axi_cycles):
            cycle += 2
        self.axi_cycles.append(cycle)
        return cycle

    def write_visible_at(self, visible, name, value):
        """Write so that the core sees the value in the given cycle, or one later."""
        start = visible - timing.AXI_WRITE_VISIBLE
        start += start & 1
        if any(abs(start - other) < AXI_SPACING for other in self.axi_cycles):
            raise RuntimeError("%s: AXI slot at %d is taken" % (self.name, start))
        self.axi_cycles.append(start)
        self.events.append((start, "WR", (ADDRESS[name], value)))
        return start + timing.AXI_WRITE_VISIBLE

    def axi_reset(self, cycle, length):
        """AXI reset for length axi_clk cycles from an even cycle, kept clear of transfers."""
        cycle += cycle & 1
        release = cycle + 2 * length
        self.axi_cycles.extend(range(cycle, release + 2, 2))
        self.events.append((cycle, "RSTAXI", (length,)))
        return release

    def setup(self, cycle=8, delay=12, p0=P0, meas_var=(MEAS_VAR, MEAS_VAR),
              proc_var=(PROC_VAR, PROC_VAR), control=0x7, nco_step=NCO_STEP):
        settings = [
            ("NCO_STEP", nco_step),
            ("DELAY", delay | GUARD << 16),
            ("P0", p0),
            ("MEAS_VAR0", meas_var[0]),
            ("MEAS_VAR1", meas_var[1]),
            ("PROC_VAR0", proc_var[0]),
            ("PROC_VAR1", proc_var[1]),
            ("CONTROL", control),
        ]
        for name, value in settings:
            cycle = self.write(cycle, name, value) + AXI_SPACING
        return cycle

    def read(self, cycle, name):
        self.wanted_reads.append((cycle, name))

    def read_all(self, cycle):
        for name in END_READS:
            self.read(cycle, name)

    def run(self, events):
        events = sorted(events, key=lambda event: event[0])
        if self.steering is None:
            return pimc_model.Pimc(changes=self.changes).run(events)
        return SteeredPimc(self.steering(), changes=self.changes).run(events)

    def build(self, traffic_events, end):
        """Run the model, place the reads where they are stable, and run again."""
        base = self.events + traffic_events + [(end, "END", ())]
        first = self.run(base)
        reads = []
        for cycle, name in sorted(self.wanted_reads):
            cycle += cycle & 1
            while True:
                clear = all(abs(cycle - other) >= AXI_SPACING for other in self.axi_cycles)
                stable = (name not in pimc_model.STATUS_REGISTERS or first.status_stable(
                    name, cycle - READ_GUARD, cycle + timing.AXI_READ_SAMPLE + READ_GUARD))
                if clear and stable:
                    break
                cycle += 2
            self.axi_cycles.append(cycle)
            reads.append((cycle, "RD", (ADDRESS[name],)))
        last_read = max([cycle for cycle, kind, args in reads] + [0])
        end = max(end, last_read + 4 * AXI_SPACING)
        events = sorted(base[:-1] + reads + [(end, "END", ())], key=lambda event: event[0])
        model = self.run(events)
        if model.residuals[:len(first.residuals)] != first.residuals:
            raise RuntimeError("%s: reads changed the residuals" % self.name)
        if any(read.error for read in model.reads):
            raise RuntimeError("%s: a read meets a core reset" % self.name)
        values = {(read.cycle, read.address): read.value for read in model.reads}
        final = []
        for cycle, kind, args in events:
            if kind == "RD":
                args = (args[0], values[(cycle, args[0])], 0xFFFFFFFF)
            elif kind == "RX" and self.steering is not None:
                args = model.steered.get(cycle, args)
            final.append((cycle, kind, args))
        if end > CYCLE_LIMIT:
            raise RuntimeError("%s: %d cycles, over the limit" % (self.name, end))
        return final, model


def last_cycle(scenario):
    return scenario.rx_cycles[-1] + timing.L_RX + 4


def samples_for(cycles, start=40):
    return (cycles - start) * traffic.CYCLES_DENOMINATOR // traffic.CYCLES_NUMERATOR


def phase_cycle(case, scenario, after, offset):
    """Cycle in which a write becomes visible, offset cycles after an RX valid."""
    for r in scenario.rx_cycles:
        if r < after:
            continue
        visible = r + offset
        start = visible - timing.AXI_WRITE_VISIBLE
        if start & 1:
            continue
        if any(abs(start - other) < AXI_SPACING for other in case.axi_cycles):
            continue
        return visible
    raise RuntimeError("no RX valid after cycle %d" % after)


def updates_per_branch(model):
    return [sum(1 for update in model.updates if update[1] == b) for b in (0, 1)]


def rails(model):
    values = [value for cycle, residual in model.residuals for value in residual]
    return values.count(32767), values.count(-32768)


# Cases

def case_workload(changes=frozenset()):
    case = Case("workload", 101, changes)
    cycle = case.setup()
    scenario = traffic.Traffic(case.rng, samples_for(20000), delay=12, guard=GUARD,
                               nco_step=NCO_STEP, gain_step_rate=0.02)
    end = last_cycle(scenario)
    case.read(cycle + 200, "SPACING")
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)
    counts = updates_per_branch(model)
    if min(counts) < 36:
        raise RuntimeError("workload: only %d updates on a branch" % min(counts))
    return events, model, "both branches adapting, D 12, S 2"


def case_pairing():
    case = Case("pairing", 102)
    cycle = case.setup(delay=12)
    scenario = traffic.Traffic(case.rng, samples_for(9500), delay=12, guard=GUARD,
                               nco_step=NCO_STEP)
    case.read(cycle + 200, "SPACING")

    # Toggle cancel_en at each offset from the RX valid, with branch 0 adapting
    start = 3600
    for offset in range(1, 6):
        visible = phase_cycle(case, scenario, start, offset)
        case.write_visible_at(visible, "CONTROL", 0x2)
        visible = phase_cycle(case, scenario, visible + 150, offset)
        case.write_visible_at(visible, "CONTROL", 0x3)
        start = visible + 900
    end = last_cycle(scenario)
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)
    return events, model, "cancel_en cleared and set at RX offsets 1 to 5, D 12, S 2"


def case_overrun():
    case = Case("overrun", 103)
    case.setup()
    scenario = traffic.Traffic(case.rng, samples_for(8000), delay=12, guard=GUARD,
                               nco_step=NCO_STEP)
    events = scenario.events()

    # Early TX valid one cycle after an accepted one, with its own data
    tx_sample = samples_for(3500)
    early_tx = scenario.tx_cycles[tx_sample] + 1
    events.append((early_tx, "TX", (20000, -20000, -15000, 15000)))

    # Early RX valid four cycles after an accepted one
    rx_sample = samples_for(5500)
    early_rx = scenario.rx_cycles[rx_sample] + 4
    events.append((early_rx, "RX", (1000, 2000, -3000, 4000, 1, 1)))
    if early_rx in scenario.tx_cycles or early_tx in scenario.rx_cycles:
        raise RuntimeError("overrun: early valid meets the other stream")

    # Read the flags, then clear them one at a time
    case.read(early_tx + 100, "STATUS")
    case.read(early_rx + 100, "STATUS")
    clear = case.write(early_rx + 150, "STATUS", 0x1)
    case.read(clear + 20, "STATUS")
    clear = case.write(clear + 60, "STATUS", 0x2)
    case.read(clear + 20, "STATUS")
    end = last_cycle(scenario)
    case.read_all(end + 100)
    events, model = case.build(events, end + 100)
    return events, model, "early TX valid in cycle %d, early RX valid in cycle %d" % (
        early_tx, early_rx)


def case_delay():
    case = Case("delay", 104)
    count = samples_for(16500)
    schedule = [(3600, 500, 500), (7800, 3, 5), (11000, 600, 500)]
    written = [(0, 5)]
    for cycle, value, held in schedule:
        paired = cycle + timing.AXI_WRITE_VISIBLE + timing.DELAY_BLOCK - timing.INPUT_STAGE
        first_sample = next(n for n, r in enumerate(traffic.valid_cycles(42, count, 256))
                            if r >= paired)
        written.append((first_sample, held))
    delay = np.zeros(count, int)
    for (first, held), nxt in zip(written, written[1:] + [(count, 0)]):
        delay[first:nxt[0]] = held
    scenario = traffic.Traffic(case.rng, count, delay=delay, guard=GUARD, nco_step=NCO_STEP)
    if scenario.rx_cycles[0] != 42:
        raise RuntimeError("delay: RX stream moved")
    setup_end = case.setup(delay=5)
    case.read(setup_end, "DELAY")

    # Move D while running
    for cycle, value, held in schedule:
        case.write_visible_at(cycle + timing.AXI_WRITE_VISIBLE, "DELAY", value | GUARD << 16)
        case.read(cycle + 40, "DELAY")
    end = last_cycle(scenario)
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)
    return events, model, "D written as 5, 500, 3 and 600 in cycles 8, 3600, 7800 and 11000"


def overload_traffic(case, count, loud_from, loud_to):
    """Traffic with strong PIM, whose TX is loud from sample loud_from to loud_to."""
    level = np.full(count, -12.0)
    level[loud_from:loud_to] = LOUD_DBFS
    weights = []
    for branch in (0, 1):
        values = traffic.random_weights(case.rng, 4.0)
        values = np.clip(values.real, -3.7, 3.7) + 1j * np.clip(values.imag, -3.7, 3.7)
        weights.append(values)
    return traffic.Traffic(case.rng, count, delay=12, guard=GUARD, nco_step=NCO_STEP,
                           weights=weights, tx_dbfs=level, square=True)


def case_saturation():
    case = Case("saturation", 105)
    count = samples_for(16000)
    loud_from, loud_to = samples_for(11000), samples_for(13500)
    case.setup(p0=0x40000000)
    scenario = overload_traffic(case, count, loud_from, loud_to)
    end = last_cycle(scenario)
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)
    high, low = rails(model)
    if not (high and low):
        raise RuntimeError("saturation: residuals reach the rails %d and %d times" % (high, low))
    note = "TX at %+.0f dBFS from sample %d to %d, residual rails %d high, %d low" % (
        LOUD_DBFS, loud_from, loud_to, high, low)
    return events, model, note


def case_restart():
    case = Case("restart", 106)
    case.setup()
    scenario = traffic.Traffic(case.rng, samples_for(16000), delay=12, guard=GUARD,
                               nco_step=NCO_STEP)
    end = last_cycle(scenario)
    traffic_events = scenario.events()

    def jobs_now():
        events = case.events + traffic_events + [(end, "END", ())]
        return case.run(events)

    # Clear and set adapt_en0 while branch 0 takes process noise, with a new P0
    model = jobs_now()
    noise_start = next(c for c, kind, branch in model.jobs if kind == "noise" and branch == 0)
    visible = case.write_visible_at(noise_start + 100, "CONTROL", 0x5)
    case.write(visible + 8, "P0", 0x0C000000)
    visible = case.write_visible_at(visible + 32, "CONTROL", 0x7)
    case.read(visible + 20, "STATUS")

    # Clear and set adapt_en1 inside one measurement update, before its residual
    model = jobs_now()
    update_start = next(c for c, kind, branch in model.jobs
                        if kind == "mu" and branch == 1 and c > visible + 600)
    visible = case.write_visible_at(update_start + 5, "CONTROL", 0x3)
    visible = case.write_visible_at(visible + 16, "CONTROL", 0x7)

    # Clear adapt_en0 after a committing residual but before the weights are written
    model = jobs_now()
    update = next(u for u in model.updates if u[1] == 0 and u[3] > visible + 600)
    clear_at = update[3] + 10
    if clear_at >= update[0]:
        raise RuntimeError("restart: no cycle between residual and weight write")
    visible = case.write_visible_at(clear_at, "CONTROL", 0x5)
    case.write(visible + 8, "P0", 0x30000000)
    visible = case.write_visible_at(visible + 40, "CONTROL", 0x7)
    case.read(visible + 20, "STATUS")
    case.read_all(end + 100)
    events, model = case.build(traffic_events, end + 100)
    return events, model, "adapt_en toggled during process noise and measurement updates"


def case_silent():
    case = Case("silent", 107)
    cycle = case.setup(meas_var=(0, MEAS_VAR), proc_var=(CAPPED_PROC_VAR, CAPPED_PROC_VAR))
    scenario = traffic.Traffic(case.rng, samples_for(16000), delay=12, guard=GUARD,
                               nco_step=NCO_STEP, silent_branch=1)
    end = last_cycle(scenario)
    case.read(cycle + 100, "MEAS_VAR0")
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)
    counts = updates_per_branch(model)
    if min(counts) < 2 * pimc_model.UPDATE_PERIOD:
        raise RuntimeError("silent: only %d updates on a branch" % min(counts))
    capped = sum(1 for cycle, branch, axes in model.noise_rounds
                 if len(axes) < pimc_model.NUM_WEIGHTS)
    if not capped:
        raise RuntimeError("silent: no process-noise update meets a cap")
    return events, model, "TX branch 1 silent, MEAS_VAR0 written as 0, %d of %d " \
        "process-noise updates capped" % (capped, len(model.noise_rounds))


CANCELLED_DB = 6.0


def cancellation_db(model, first_cycle, last_cycle):
    """RX power over residual power of the cancelled samples between two rx_valid cycles."""
    rx_power = 0
    residual_power = 0
    for record in model.samples:
        if record["cancelled"] and first_cycle <= record["cycle"] < last_cycle:
            rx_power += sum(value * value for pair in record["rx"] for value in pair)
            residual_power += sum(value * value for pair in record["residual"] for value in pair)
    if not rx_power:
        return None
    return 10 * math.log10(rx_power / max(residual_power, 1))


def case_axi_reset():
    case = Case("axi_reset", 110)
    count = samples_for(12000)

    # RX 2 cycles after TX, so that S 0 to 2 pair the same TX sample. NCO_STEP
    # stays 0, the value that the AXI reset restores, so the basis keeps its phase.
    scenario = traffic.Traffic(case.rng, count, delay=5, guard=GUARD, nco_step=0, rx_phase=0)
    case.setup(delay=5, nco_step=0)
    parts = []

    # Learn, then cancel with the weights held and move D and S to 21 and 7
    case.write(4000, "CONTROL", 0x1)
    case.write(4100, "DELAY", 21 | 7 << 16)
    release = case.axi_reset(4400, 5)
    case.read(release + 20, "DELAY")
    case.read(release + 20, "CONTROL")
    visible = next(t for t in scenario.tx_cycles if t >= release + 80 and t % 2 == 0)
    case.write_visible_at(visible, "CONTROL", 0x1)
    parts.append(("D 21 S 7, canceller on", visible))

    # Learn again with S 2, then reset while adapting. The reset starts in the cycle
    # before a TX valid, so that S falls 2 cycles after that sample is accepted.
    case.write(5600, "P0", P0)
    case.write(5600, "MEAS_VAR0", MEAS_VAR)
    case.write(5600, "MEAS_VAR1", MEAS_VAR)
    case.write(5600, "DELAY", 5 | GUARD << 16)
    case.write(5600, "CONTROL", 0x7)
    start = next(t for t in scenario.tx_cycles if t >= 8400 and t % 2 == 1) - 1
    release = case.axi_reset(start, 4)
    case.read(release + 20, "DELAY")
    visible = case.write_visible_at(release + 100, "CONTROL", 0x1)
    parts.append(("D 5 S 2, adapting", visible))

    # D alone moved, with the canceller off
    case.write(9300, "CONTROL", 0x0)
    case.write(9300, "DELAY", 9)
    release = case.axi_reset(9500, 6)
    case.read(release + 20, "DELAY")
    visible = case.write_visible_at(release + 100, "CONTROL", 0x1)
    parts.append(("D 9 S 0, canceller off", visible))

    # DELAY kept at its reset value, so the reset sets no pairing, and the enable
    # raised at the release, which an RX valid meets in the cycle before its handshake
    start = next(r for r in scenario.rx_cycles if r >= 10400 and r % 2 == 1) - 13
    release = case.axi_reset(start, AXI_RESET_MIN)
    case.events.append((release, "WR", (ADDRESS["CONTROL"], 0x1)))
    parts.append(("DELAY kept, enable at the release", release))

    end = last_cycle(scenario)
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)

    # A1 leaves the case alone, so its bench replays it as A0's does
    a1 = pimc_model.Pimc(changes=pimc_model.A1_CHANGES).run(events)
    if a1.residuals != model.residuals or [r.value for r in a1.reads] != [r.value for r in model.reads]:
        raise RuntimeError("axi_reset: revision A1 gives other residuals or reads")

    # Each re-enable cancels the PIM again, because D 5 and S 0 pair as the traffic
    # does. The weights have taken about 30 updates per branch, and a pairing one
    # TX sample off leaves the residuals near the RX level.
    results = []
    for what, visible in parts:
        gain = cancellation_db(model, visible + 100, visible + 600)
        if gain is None or gain < CANCELLED_DB:
            raise RuntimeError("axi_reset: %s cancels only %s dB" % (what, gain))
        results.append("%s %.0f dB" % (what, gain))
    return events, model, "AXI resets with D and S moved and kept, cancellation after each: " + \
        ", ".join(results)


# Revision A1 cases

# Flags on samples 0 to 13 after the own sample of a running update reach
# every sample that the update spans at 8 weights.
FLAG_PHASES = 14
FLAG_PATTERNS = ((1, 0), (0, 1), (1, 1))
FLAG_FIRST_SAMPLE = 200
FLAG_BURST = 30


def gain_flag_steering(burst_from):
    """Steering that flags one sample of each update, phase by phase.

    A target is (where, flags): where is (branch, phase) for the sample that
    many samples after the own sample of a running update of that branch,
    "noise" for a sample during a process-noise update, or "idle" for one
    with no job running. From sample burst_from on, each pattern flags
    FLAG_BURST samples in a row.
    """
    def steering():
        targets = [((branch, phase), flags) for phase in range(FLAG_PHASES)
                   for branch in (0, 1) for flags in FLAG_PATTERNS]
        targets += [(where, flags) for where in ("noise", "idle") for flags in FLAG_PATTERNS]
        flagged_jobs = set()
        placed = []

        def steer(model, args):
            index = model.rx_count
            job = model.job
            if index >= burst_from:
                burst = (index - burst_from) // FLAG_BURST
                flags = FLAG_PATTERNS[burst] if burst < len(FLAG_PATTERNS) else (0, 0)
                return args[:4] + flags
            if index < FLAG_FIRST_SAMPLE or (job is not None and id(job) in flagged_jobs):
                return args[:4] + (0, 0)
            if job is None:
                where = "idle"
            elif job.kind == "noise":
                where = "noise"
            elif job.kind == "mu":
                where = (job.branch, index - job.sample)
            else:
                return args[:4] + (0, 0)
            for target in targets:
                if target[0] == where:
                    targets.remove(target)
                    placed.append((index,) + target)
                    if job is not None:
                        flagged_jobs.add(id(job))
                    return args[:4] + target[1]
            return args[:4] + (0, 0)

        steer.targets = targets
        steer.placed = placed
        return steer

    return steering


def case_gain_flags(changes):
    case = Case("gainflag", 108, changes)
    count = samples_for(18500)
    burst_from = samples_for(16000)
    case.steering = gain_flag_steering(burst_from)
    cycle = case.setup()
    scenario = traffic.Traffic(case.rng, count, delay=12, guard=GUARD, nco_step=NCO_STEP)
    end = last_cycle(scenario)
    case.read(traffic.valid_cycles(40, count)[burst_from] - 40, "UPDATES0")
    case.read(traffic.valid_cycles(40, count)[burst_from] - 40, "UPDATES1")
    case.read(traffic.valid_cycles(40, count)[burst_from + FLAG_BURST] + 20, "UPDATES0")
    case.read(traffic.valid_cycles(40, count)[burst_from + 2 * FLAG_BURST] + 20, "UPDATES1")
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)

    # Every target placed, and each flag judged by the update it met
    steer = SteeredPimc(case.steering(), changes=changes).run(
        sorted(events, key=lambda event: event[0])).steer
    if steer.targets:
        raise RuntimeError("gainflag: %d targets never met, the first %r"
                           % (len(steer.targets), steer.targets[0]))
    committed = {(update[1], update[2]) for update in model.updates}
    for index, where, flags in steer.placed:
        if where in ("noise", "idle"):
            continue
        branch, phase = where
        start = index - phase
        if ((branch, start) in committed) == (phase == 0 and flags[branch] == 1):
            raise RuntimeError("gainflag: update of branch %d at sample %d, flags %r at phase %d"
                               % (branch, start, flags, phase))
    return events, model, "both branches adapting, one flagged sample per update at " \
        "phases 0 to %d, then %d flagged samples in a row per pattern" % (FLAG_PHASES - 1, FLAG_BURST)


# Differences rx - estimate that a residual of each output meets
BOUND_TARGETS = (-32770, -32769, -32768, -32767, -32766, 32766, 32767, 32768, 32769)
BOUNDS_FROM = 3000
BOUNDS_TO = 8000
UNCANCELLED_FROM = 8500
UNCANCELLED_TO = 9500
UNCANCELLED_RX = ((-32768, -32767, 32767, -32768), (-32768, -32768, -32768, -32768),
                  (32767, -32768, -32766, 32767))


def bounds_steering(bounds, uncancelled):
    """Steering that sets RX so that each output's difference meets each bound.

    Inside bounds, every output takes the next target of BOUND_TARGETS that
    its estimate leaves within the RX range, and the own sample of an update
    of each branch takes -32768 on its I or Q part, so that the innovation
    carries it. Inside uncancelled, RX comes from UNCANCELLED_RX.
    """
    def steering():
        pending = [list(BOUND_TARGETS) for _ in range(4)]
        innovation_done = set()

        def steer(model, args):
            index = model.rx_count
            if uncancelled[0] <= index < uncancelled[1]:
                return UNCANCELLED_RX[index % len(UNCANCELLED_RX)] + (0, 0)
            if not bounds[0] <= index < bounds[1]:
                return args[:4] + (0, 0)
            estimate = [(0, 0), (0, 0)]
            if model.next_estimate is not None and model.next_estimate[0] == index:
                estimate = model.next_estimate[2]
            flat = [estimate[0][0], estimate[0][1], estimate[1][0], estimate[1][1]]
            rx = list(args[:4])
            job = model.job
            own = job is not None and job.kind == "mu" and job.sample == index
            for part in range(4):
                branch = part // 2
                if own and job.branch == branch and branch not in innovation_done \
                        and flat[part] >= 0:
                    rx[part] = flat[part] - 32768
                    innovation_done.add(branch)
                    continue
                for target in pending[part]:
                    if -32768 <= flat[part] + target <= 32767:
                        rx[part] = flat[part] + target
                        pending[part].remove(target)
                        break
            return tuple(rx) + (0, 0)

        return steer

    return steering


def case_saturation_a1(changes):
    case = Case("saturation", 109, changes)
    count = samples_for(16000)
    bounds = (samples_for(BOUNDS_FROM), samples_for(BOUNDS_TO))
    uncancelled = (samples_for(UNCANCELLED_FROM), samples_for(UNCANCELLED_TO))
    case.steering = bounds_steering(bounds, uncancelled)
    loud_from, loud_to = samples_for(11000), samples_for(13500)
    case.setup(p0=0x40000000)

    # Clear cancel_en for the uncancelled samples
    case.write_visible_at(UNCANCELLED_FROM - 20, "CONTROL", 0x6)
    case.write_visible_at(UNCANCELLED_TO + 20, "CONTROL", 0x7)
    scenario = overload_traffic(case, count, loud_from, loud_to)
    end = last_cycle(scenario)
    case.read_all(end + 100)
    events, model = case.build(scenario.events(), end + 100)

    # Each bound met on every output, and the -32768 innovation of a committed update
    met = [set() for _ in range(4)]
    unsaturated = [0] * 4
    innovations = set()
    committed = {(update[1], update[2]) for update in model.updates}
    for record in model.samples:
        for part in range(4):
            branch, axis = divmod(part, 2)
            diff = record["rx"][branch][axis] - record["estimate"][branch][axis]
            if record["cancelled"]:
                met[part].add(diff)
            elif diff == -32768:
                unsaturated[part] += 1
            if record["innovation"][branch][axis] == -32768 \
                    and (branch, record["index"]) in committed:
                innovations.add(branch)
    for part in range(4):
        missed = set(BOUND_TARGETS) - met[part]
        if missed:
            raise RuntimeError("saturation: output %d never meets %s" % (part, sorted(missed)))
        if not unsaturated[part]:
            raise RuntimeError("saturation: output %d takes no uncancelled -32768" % part)
    if innovations != {0, 1}:
        raise RuntimeError("saturation: no committed update with a -32768 innovation on "
                           "branch %s" % sorted({0, 1} - innovations))
    high, low = rails(model)
    floor = sum(1 for cycle, residual in model.residuals for value in residual if value == -32767)
    if not (high and floor) or low:
        raise RuntimeError("saturation: residuals at 32767, -32767 and -32768 %d, %d and %d "
                           "times" % (high, floor, low))
    note = "each output meets differences %d to %d, uncancelled -32768 RX, TX at %+.0f dBFS " \
        "from sample %d to %d, residuals at +32767 %d and at -32767 %d times" % (
            BOUND_TARGETS[0], BOUND_TARGETS[-1], LOUD_DBFS, loud_from, loud_to, high, floor)
    return events, model, note


CASES = {
    "workload": case_workload,
    "pairing": case_pairing,
    "overrun": case_overrun,
    "delay": case_delay,
    "saturation": case_saturation,
    "restart": case_restart,
    "silent": case_silent,
    "axi_reset": case_axi_reset,
}


# Cases of each A1 change, in their own folder: each holds for that change
# alone and for both changes, and A0 fails it
A1_CASES = {
    "a": ("a1a_gain_step", {"workload": case_workload, "gainflag": case_gain_flags}),
    "b": ("a1b_saturate", {"saturation": case_saturation_a1}),
}


def read_expected(path):
    with open(path) as expected:
        return [tuple(int(f) for f in line.split()) for line in expected
                if not line.startswith("#")]


def replay(directory, name, changes):
    """Residuals of a written case, and its reads that the model answers otherwise."""
    events = pimc_model.read_stim(os.path.join(directory, name + ".stim"))
    model = pimc_model.run_events(events, changes=changes)
    values = {(read.cycle, read.address): read.value for read in model.reads}
    wrong = [(cycle, args[0]) for cycle, kind, args in events
             if kind == "RD" and values[(cycle, args[0])] != args[1]]
    return [value for cycle, value in model.residuals], wrong


def write_a1(names):
    for change, (folder, cases) in sorted(A1_CASES.items()):
        directory = os.path.join(OUTPUT, folder)
        os.makedirs(directory, exist_ok=True)
        for name in names or cases:
            if name not in cases:
                continue
            events, model, note = cases[name](frozenset(change))
            traffic.write_case(directory, name, events, model.residuals,
                               "revision A1 (--a1), change (%s): %s" % (change, note))

            # Check the written files under the change alone, both changes and A0
            expected = read_expected(os.path.join(directory, name + ".exp"))
            for changes in (change, "ab"):
                residuals, wrong = replay(directory, name, changes)
                if residuals != expected or wrong:
                    print("%s/%s: the model with changes %s gives other residuals or reads"
                          % (folder, name, changes))
                    return 1
            residuals, wrong = replay(directory, name, "")
            differ = sum(1 for old, new in zip(residuals, expected) if old != new)
            if not differ and not wrong:
                print("%s/%s: A0 passes the case" % (folder, name))
                return 1
            counts = updates_per_branch(model)
            print("%s/%-10s %6d cycles  %5d residuals  updates %d/%d  A0 misses %d residuals, "
                  "%d reads  %s" % (folder, name, events[-1][0], len(model.residuals),
                                    counts[0], counts[1], differ, len(wrong), note))
    return check_size()


def check_size():
    size = sum(os.path.getsize(os.path.join(root, f))
               for root, folders, files in os.walk(OUTPUT) for f in files)
    print("tests/cases holds %d bytes" % size)
    if size > DIRECTORY_LIMIT:
        print("tests/cases is over %d bytes" % DIRECTORY_LIMIT)
        return 1
    return 0


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("--a1", action="store_true",
                        help="write the cases of revision A1 into their change folders")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args(arguments)
    if options.a1:
        return write_a1(options.names)
    names = options.names
    os.makedirs(OUTPUT, exist_ok=True)
    for name in names or CASES:
        events, model, note = CASES[name]()
        traffic.write_case(OUTPUT, name, events, model.residuals, note)

        # Check the written files against a fresh run of the model
        again = pimc_model.run_events(pimc_model.read_stim(os.path.join(OUTPUT, name + ".stim")))
        lines = read_expected(os.path.join(OUTPUT, name + ".exp"))
        if lines != [value for cycle, value in again.residuals]:
            print("%s: written case does not match the model" % name)
            return 1
        counts = updates_per_branch(model)
        high, low = rails(model)
        print("%-10s %6d cycles  %5d residuals  updates %d/%d  rails %d/%d  %s"
              % (name, events[-1][0], len(model.residuals), counts[0], counts[1],
                 high, low, note))
    return check_size()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
