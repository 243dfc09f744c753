# ------------------------------------------------------------------------------
# welford_pipeline.py : cycle model and sweep of the Welford state pipeline
# ------------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import random
import sys
import time
from dataclasses import dataclass

BANKS = 4
MEAN_READY = 7
M2_READY = 12
INITIAL = -1


@dataclass(frozen=True)
class Plan:
    name: str
    write_stage: int
    bank_write_compare: tuple
    m2_compare: tuple


PLAN = Plan("write at W13, bank write compared in W0 and W1, M2 compared in W3 to W11",
            13, (0, 1), tuple(range(3, 12)))

FIRST_PLAN = Plan("first plan: write at W12, M2 compared in W1 to W10 only",
                  12, (), tuple(range(1, 11)))


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def schedule(window, gaps):
    # Point k of window b issues its read in cycle start_b + k.
    issue = []
    start = 0
    for number, gap in enumerate(list(gaps) + [0]):
        issue.extend((start + k, k, number) for k in range(window))
        start += window + gap
    return issue


def simulate(plan, window, gaps):
    issue = schedule(window, gaps)
    count = len(issue)
    point = [entry[1] for entry in issue]
    burst = [entry[2] for entry in issue]
    cycle_of = {entry[0]: uid for uid, entry in enumerate(issue)}

    # Sequential predecessor of every update
    previous = []
    last = {}
    for uid in range(count):
        previous.append(last.get(point[uid], INITIAL))
        last[point[uid]] = uid

    last_stage = plan.write_stage
    stage = [-1] * (last_stage + 1)
    mean_source = [None] * count
    m2_source = [None] * count
    bank = {}
    queue = [[] for _ in range(BANKS)]
    mean_consumed = [None] * count
    m2_consumed = [None] * count

    stats = {"deepest_queue": 0, "meets": 0, "meets_inside": 0, "queued": 0}
    hits = {}

    def hit(site):
        hits[site] = hits.get(site, 0) + 1

    cycle = 0
    end = issue[-1][0] + last_stage + 64
    while cycle < end:
        # read issue in W0
        uid = cycle_of.get(cycle, -1)
        stage[0] = uid
        read_bank = point[uid] % BANKS if uid >= 0 else -1
        if uid >= 0:
            stored = bank.get(point[uid], INITIAL)
            mean_source[uid] = stored
            m2_source[uid] = stored

        # W2 operand select, from registers as they stand at the start of the cycle
        consumer = stage[2]
        if consumer >= 0:
            target = point[consumer]
            mean_pick = m2_pick = None
            for k in range(3, last_stage + 1):
                producer = stage[k]
                if producer >= 0 and point[producer] == target:
                    if mean_pick is None and k >= MEAN_READY:
                        mean_pick = producer
                        hit("W2 mean from W%d" % k)
                    if m2_pick is None and k >= M2_READY:
                        m2_pick = producer
                        hit("W2 M2 from W%d" % k)
            entries = queue[target % BANKS]
            for position in range(len(entries) - 1, -1, -1):
                producer = entries[position]
                if point[producer] == target:
                    if mean_pick is None:
                        mean_pick = producer
                        hit("W2 mean from queue")
                    if m2_pick is None:
                        m2_pick = producer
                        hit("W2 M2 from queue")
            if mean_pick is not None:
                mean_source[consumer] = mean_pick
            if m2_pick is not None:
                m2_source[consumer] = m2_pick
            mean_consumed[consumer] = mean_source[consumer]

        # M2 compare against the update whose M2 has just landed in W12
        producer = stage[M2_READY] if M2_READY <= last_stage else -1
        if producer >= 0:
            for k in plan.m2_compare:
                later = stage[k]
                if later >= 0 and point[later] == point[producer]:
                    m2_source[later] = producer
                    hit("M2 compare in W%d" % k)

        # W11 adds the M2 operand
        if stage[11] >= 0:
            m2_consumed[stage[11]] = m2_source[stage[11]]

        # bank writes, a read keeps its slot and the queue drains in order
        writer = stage[last_stage]
        writes = []
        for number in range(BANKS):
            arriving = writer if writer >= 0 and point[writer] % BANKS == number else -1
            entries = queue[number]
            if number == read_bank:
                if arriving >= 0:
                    stats["meets"] += 1
                    if burst[arriving] == burst[uid]:
                        stats["meets_inside"] += 1
                    entries.append(arriving)
                    stats["queued"] += 1
            elif entries:
                writes.append(entries.pop(0))
                if arriving >= 0:
                    entries.append(arriving)
                    stats["queued"] += 1
            elif arriving >= 0:
                writes.append(arriving)
            stats["deepest_queue"] = max(stats["deepest_queue"], len(entries))
        for producer in writes:
            bank[point[producer]] = producer
            for k in plan.bank_write_compare:
                later = stage[k]
                if later >= 0 and point[later] == point[producer]:
                    mean_source[later] = producer
                    m2_source[later] = producer
                    hit("bank write compared in W%d" % k)

        # advance
        for k in range(last_stage, 0, -1):
            stage[k] = stage[k - 1]
        stage[0] = -1
        cycle += 1

    def name(uid):
        return "the initial word" if uid == INITIAL else "burst %d" % burst[uid]

    errors = []
    for uid in range(count):
        for field, consumed in (("mean", mean_consumed), ("M2", m2_consumed)):
            if consumed[uid] != previous[uid]:
                errors.append("burst %d point %d took its %s from %s, not from %s"
                              % (burst[uid], point[uid], field, name(consumed[uid]),
                                 name(previous[uid])))
    for target, producer in last.items():
        if bank.get(target, INITIAL) != producer:
            errors.append("point %d holds %s at the end, not %s"
                          % (target, name(bank.get(target, INITIAL)), name(producer)))
    if any(queue):
        errors.append("write queue not drained")
    return errors, stats, hits


# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

SWEEP_BURSTS = 4
MAX_GAP = 16
QUEUE_ENTRIES = 2


def sweep_window(window):
    results = []
    for plan in (PLAN, FIRST_PLAN):
        for gap in range(MAX_GAP + 1):
            errors, stats, hits = simulate(plan, window, [gap] * (SWEEP_BURSTS - 1))
            results.append((plan.name, window, gap, len(errors),
                            errors[0] if errors else None, stats, hits))
    return results


def random_run(seed):
    rng = random.Random(seed)
    window = rng.choice([rng.randint(8, 24), rng.randint(8, 1024)])
    bursts = rng.randint(4, 10)
    gaps = [rng.choice([0, 0, rng.randint(0, 16), rng.randint(0, 40)]) for _ in range(bursts - 1)]
    errors, stats, hits = simulate(PLAN, window, gaps)
    return window, gaps, len(errors), errors[0] if errors else None, stats, hits


def merge(total, hits):
    for site, number in hits.items():
        total[site] = total.get(site, 0) + number


def summarise(plan, rows):
    lines = []
    failing = [row for row in rows if row[3]]
    deepest = max(row[5]["deepest_queue"] for row in rows)
    deepest_at = [(row[1], row[2]) for row in rows if row[5]["deepest_queue"] == deepest]
    meets = sum(row[5]["meets"] for row in rows)
    inside = sum(row[5]["meets_inside"] for row in rows)
    hits = {"bank write compared in W%d" % k: 0 for k in plan.bank_write_compare}
    hits.update({"M2 compare in W%d" % k: 0 for k in plan.m2_compare})
    for row in rows:
        merge(hits, row[6])
    lines.append(plan.name)
    lines.append("  runs                       %d (W 8 to 1024, gap 0 to %d, %d bursts)"
                 % (len(rows), MAX_GAP, SWEEP_BURSTS))
    lines.append("  runs with a stale operand  %d" % len(failing))
    distances = sorted({row[1] + row[2] for row in failing})
    lines.append("  failing W + gap            %s" % (" ".join(map(str, distances)) or "none"))
    lines.append("  deepest write queue        %d (in %d run%s, first at W %d, gap %d)"
                 % (deepest, len(deepest_at), "s" if len(deepest_at) > 1 else "",
                    deepest_at[0][0], deepest_at[0][1]))
    lines.append("  read/write meets           %d" % meets)
    lines.append("  meets inside a window      %d" % inside)
    lines.append("  forwarding hits by site (0: never matched in any run)")
    for site in sorted(hits, key=site_order):
        lines.append("    %-28s %d" % (site, hits[site]))
    return lines, failing, distances


def site_order(site):
    digits = "".join(ch for ch in site if ch.isdigit())
    return (site.split(" ")[0] + site.split(" ")[1], int(digits) if digits else 99)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--random-runs", type=int, default=2000)
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "runs", "welford_sweep.txt"))
    arguments = parser.parse_args()

    started = time.time()
    with multiprocessing.Pool(min(arguments.processes, 4)) as pool:
        windows = list(range(1024, 7, -1))
        rows = [row for chunk in pool.imap_unordered(sweep_window, windows) for row in chunk]
        randoms = pool.map(random_run, range(arguments.random_runs), chunksize=20)

    rows.sort(key=lambda row: (row[1], row[2]))
    plan_rows = [row for row in rows if row[0] == PLAN.name]
    first_rows = [row for row in rows if row[0] == FIRST_PLAN.name]

    report = ["# generated by model/welford_pipeline.py; do not edit", ""]
    section, failing, _ = summarise(PLAN, plan_rows)
    report += section
    random_failing = [run for run in randoms if run[2]]
    random_deepest = max(run[4]["deepest_queue"] for run in randoms)
    report.append("  random gap runs            %d, %d with a stale operand, deepest queue %d"
                  % (len(randoms), len(random_failing), random_deepest))
    report.append("")
    first_section, first_failing, distances = summarise(FIRST_PLAN, first_rows)
    report += first_section
    # Every run at 11 and 12 goes stale; at 13 only where the W12 write meets a read.
    short = sorted((row[1], row[2]) for row in first_rows if row[1] + row[2] in (11, 12))
    stale = sorted((row[1], row[2]) for row in first_failing)
    first_plan_as_reviewed = (distances == [11, 12, 13]
                              and all(entry in stale for entry in short))
    report.append("  all runs at 11 and 12 fail %s"
                  % ("yes" if all(entry in stale for entry in short) else "no"))
    report.append("  runs failing at 13         %s"
                  % " ".join("W %d gap %d" % entry for entry in stale
                             if sum(entry) == 13))
    report.append("  first failures")
    for row in first_failing[:6]:
        report.append("    W %d, gap %d: %s" % (row[1], row[2], row[4]))
    report.append("")

    deepest = max(row[5]["deepest_queue"] for row in plan_rows)
    verdict = (not failing and not random_failing and first_plan_as_reviewed
               and max(deepest, random_deepest) <= QUEUE_ENTRIES)
    report.append("result: %s (fresh operands everywhere, queue within %d entries, first plan fails as reviewed)"
                  % ("PASS" if verdict else "FAIL", QUEUE_ENTRIES))
    for row in failing[:10]:
        report.append("  stale operand at W %d, gap %d: %s" % (row[1], row[2], row[4]))
    for run in random_failing[:10]:
        report.append("  stale operand at W %d, gaps %s: %s" % (run[0], run[1], run[3]))

    text = "\n".join(report) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.stdout.write("elapsed %.1f s\n" % (time.time() - started))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
