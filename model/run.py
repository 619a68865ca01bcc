# Convergence and bounded-factor studies

import math
import sys
import time

import numpy as np

import pimc_model
import traffic

SETTINGS = {
    "P0": 0x10000000,
    "MEAS_VAR": 0x00000400,
    "PROC_VAR": 0x00000100,
}
DELAY = 12
GUARD = 2
NCO_STEP = 0x0A3D70A4
NOISE_DBFS = -60.0
WINDOW = 2000


def setup_writes(meas_var=None, proc_var=None, control=0x7):
    meas_var = SETTINGS["MEAS_VAR"] if meas_var is None else meas_var
    proc_var = SETTINGS["PROC_VAR"] if proc_var is None else proc_var
    values = [
        ("NCO_STEP", NCO_STEP),
        ("DELAY", DELAY | GUARD << 16),
        ("P0", SETTINGS["P0"]),
        ("MEAS_VAR0", meas_var),
        ("MEAS_VAR1", meas_var),
        ("PROC_VAR0", proc_var),
        ("PROC_VAR1", proc_var),
        ("CONTROL", control),
    ]
    return [(8 + 8 * n, "WR", (pimc_model.ADDRESS[name], value))
            for n, (name, value) in enumerate(values)]


class FactorWatch:
    """Largest entry and smallest diagonal of each factor after every commit."""

    def __init__(self, progress=4000):
        self.largest = 0
        self.smallest_diagonal = 1 << 16
        self.smallest_live_diagonal = 1 << 16
        self.commits = 0
        self.clipped = 0
        self.progress = progress

    def __call__(self, model, branch, detail):
        self.commits += 1
        if max(abs(detail["en"][0]), abs(detail["en"][1])) >= 32767:
            self.clipped += 1
        if self.commits % self.progress == 0:
            print("  %d updates, largest entry %d, smallest diagonal %d"
                  % (self.commits, self.largest, self.smallest_diagonal), flush=True)
        factor = model.factor[branch]
        self.largest = max(self.largest, max(max(abs(v[0]), abs(v[1])) for v in factor.values()))
        diagonal = [factor[(j, j)][0] for j in range(1, model.num_weights + 1)]
        self.smallest_diagonal = min(self.smallest_diagonal, min(diagonal))
        self.smallest_live_diagonal = min(self.smallest_live_diagonal, min(diagonal[:2]))


def simulate(seed, count, meas_var=None, silent_branch=None, watch=None, proc_var=None):
    rng = np.random.default_rng(seed)
    scenario = traffic.Traffic(rng, count, delay=DELAY, guard=GUARD, nco_step=NCO_STEP,
                               noise_dbfs=NOISE_DBFS, silent_branch=silent_branch)
    events = setup_writes(meas_var, proc_var) + scenario.events()
    events.append((scenario.rx_cycles[-1] + 20, "END", ()))
    events.sort(key=lambda event: event[0])
    model = pimc_model.Pimc(track_status=False, keep_samples=False)
    model.commit_hook = watch
    started = time.time()
    model.run(events)
    if len(model.residuals) != count:
        raise RuntimeError("expected %d residuals, got %d" % (count, len(model.residuals)))
    print("  simulated %d samples, %d cycles, %d updates in %.0f s"
          % (count, scenario.rx_cycles[-1], len(model.updates), time.time() - started),
          flush=True)
    return scenario, model


def suppression(scenario, model, first, last):
    """PIM power over residual PIM power (dB) and the residual PIM level (dBFS)."""
    res = np.array([[complex(v[0], v[1]), complex(v[2], v[3])]
                    for cycle, v in model.residuals[first:last]]) / traffic.FULL_SCALE
    residual_pim = res - scenario.noise[first:last]
    before = np.mean(np.abs(scenario.pim[first:last]) ** 2)
    after = np.mean(np.abs(residual_pim) ** 2)
    return 10 * math.log10(before / after), 10 * math.log10(after)


def updates_before(model, cycle):
    return sum(1 for update in model.updates if update[0] < cycle)


def report_convergence(scenario, model, count):
    rows = []
    for first in range(0, count - WINDOW + 1, WINDOW):
        gain, level = suppression(scenario, model, first, first + WINDOW)
        updates = updates_before(model, model.residuals[first][0]) / 2
        rows.append((first, updates, gain, level))
    print("  %8s  %18s  %15s  %16s" % ("sample", "updates per branch", "suppression dB",
                                        "residual PIM dBFS"))
    for first, updates, gain, level in rows:
        print("  %8d  %18.0f  %15.1f  %16.1f" % (first, updates, gain, level))
    return rows


def study_convergence():
    print("Study 1: convergence, both TX branches at -12 dBFS, noise %.0f dBFS" % NOISE_DBFS,
          flush=True)
    count = 30000
    watch = FactorWatch()
    scenario, model = simulate(1, count, watch=watch)
    rows = report_convergence(scenario, model, count)
    final = np.mean([row[2] for row in rows[-5:]])
    reached = next(row[1] for row in rows if row[2] >= final - 3)
    twenty = next((row[1] for row in rows if row[2] >= 20), float("nan"))
    pim_level = 10 * math.log10(np.mean(np.abs(scenario.pim) ** 2))
    print("  normalized error clipped in %d of %d updates" % (watch.clipped, watch.commits))
    print("FIGURE convergence_pim_dbfs %.1f" % pim_level)
    print("FIGURE convergence_suppression_db %.1f" % final)
    print("FIGURE convergence_updates_to_20db %.0f" % twenty)
    print("FIGURE convergence_updates_to_within_3db %.0f" % reached)
    print("FIGURE convergence_smallest_diagonal %d" % watch.smallest_diagonal)
    return final >= 20


def study_silent_branch():
    print("Study 2: TX branch 1 silent, both RX branches adapting", flush=True)
    count = 500000
    watch = FactorWatch()
    scenario, model = simulate(2, count, silent_branch=1, watch=watch)
    return report_silent(scenario, model, watch, "silent", 10000)


def study_silent_branch_capped():
    proc_var = 0x00010000
    print("Study 4: TX branch 1 silent, PROC_VAR 0x%08x so that the caps engage" % proc_var,
          flush=True)
    count = 100000
    watch = FactorWatch()
    scenario, model = simulate(4, count, silent_branch=1, watch=watch, proc_var=proc_var)
    return report_silent(scenario, model, watch, "capped", 2000)


def report_silent(scenario, model, watch, label, least_updates):
    count = len(model.residuals)
    per_branch = [sum(1 for update in model.updates if update[1] == b) for b in (0, 1)]
    gain, level = suppression(scenario, model, count - 20000, count)
    caps = ["".join("1" if flag else "0" for flag in pimc_model.row_caps(
        model.factor[b], model.p0[b], model.num_weights)) for b in (0, 1)]
    capped = sum(1 for cycle, branch, axes in model.noise_rounds
                 if len(axes) < model.num_weights)
    print("  committed updates per branch: %d, %d" % tuple(per_branch))
    print("  process-noise updates with a capped axis: %d of %d"
          % (capped, len(model.noise_rounds)))
    print("  cap flags at the end (axis 1 first): %s, %s" % tuple(caps))
    print("  rsqrt_zero flag: %d" % model.rsqrt_zero)
    print("FIGURE %s_updates_per_branch %d" % (label, min(per_branch)))
    print("FIGURE %s_noise_updates_capped %d" % (label, capped))
    print("FIGURE %s_largest_factor_entry %d" % (label, watch.largest))
    print("FIGURE %s_smallest_diagonal %d" % (label, watch.smallest_diagonal))
    print("FIGURE %s_smallest_live_diagonal %d" % (label, watch.smallest_live_diagonal))
    print("FIGURE %s_suppression_db %.1f" % (label, gain))
    bounded = watch.largest < 32767 and watch.smallest_diagonal > 0
    return min(per_branch) >= least_updates and bounded and gain >= 20


def study_zero_noise_variance():
    print("Study 3: MEAS_VAR written as 0, floor of %d codes" % pimc_model.MEAS_VAR_FLOOR,
          flush=True)
    count = 30000
    watch = FactorWatch()
    scenario, model = simulate(3, count, meas_var=0, watch=watch)
    rows = report_convergence(scenario, model, count)
    final = np.mean([row[2] for row in rows[-5:]])
    print("  normalized error clipped in %d of %d updates" % (watch.clipped, watch.commits))
    print("  rsqrt_zero flag: %d" % model.rsqrt_zero)
    print("FIGURE zero_meas_var_suppression_db %.1f" % final)
    print("FIGURE zero_meas_var_clipped_updates %d" % watch.clipped)
    return final >= 20 and not model.rsqrt_zero


def main():
    started = time.time()
    print("Settings: P0 0x%08x, MEAS_VAR 0x%08x, PROC_VAR 0x%08x, D %d, S %d"
          % (SETTINGS["P0"], SETTINGS["MEAS_VAR"], SETTINGS["PROC_VAR"], DELAY, GUARD))
    results = {
        "convergence": study_convergence(),
        "silent branch": study_silent_branch(),
        "zero noise variance": study_zero_noise_variance(),
        "silent branch with caps": study_silent_branch_capped(),
    }
    print("Studies finished in %.0f s" % (time.time() - started))
    failed = [name for name, passed in results.items() if not passed]
    for name in failed:
        print("Study failed: %s" % name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
