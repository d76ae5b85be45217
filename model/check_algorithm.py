#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

import gen_cases as g
import ppc_rx_model as m

OFFSET = 0.13                # rad per block, 100 Hz at 39 ksymbol/s
SEEDS = (11, 12, 13, 14)
TRACK_BLOCKS = 16
SER_LIMIT = 0.01
SETTLED = 2                  # tracking blocks before the limit applies
SWEEP = (8, 16, 24, 28, 30, 31, 32, 40)


def run(seed, acq_blocks, track_blocks, offset=0.0, derotate=True, probe_history=True):
    """Acquisition then tracking on one channel with the case gains. Returns the
    estimate error at the end of acquisition and, per tracking block, the decision
    errors, predict error power over saved-sample power and estimate correlation."""
    scenario = g.scenario_for(seed, acq_blocks, track_blocks, offset)
    rx = m.Receiver(derotate=derotate, probe_history=probe_history)
    g0, g1 = g.gains_for(scenario)
    rx.write(m.ADDR_GAIN0, g0)
    rx.write(m.ADDR_GAIN1, g1)
    rx.write(m.ADDR_CTRL, (acq_blocks << 4) | m.MODE_ACQUIRE)
    rx.send(scenario.beats(0, scenario.fill))

    acquired = None
    rows = []
    for index in range(acq_blocks + track_blocks):
        mode = rx.start_block()
        if index == 0:
            rx.send(scenario.beats(scenario.fill, scenario.instants - scenario.fill))
        rx.combine()
        start = rx.w0 - 255
        rx.finish_block()
        estimate = rx.est_i + 1j * rx.est_q
        if index == acq_blocks - 1:
            acquired = misalignment(estimate, scenario.channel)
        if mode != m.MODE_TRACK:
            continue

        truth = [scenario.symbol_code(start + o) for o in range(-8, 8, 2)]
        errors = sum(1 for got, sent in zip(rx.last_decisions, truth) if got != sent)
        err_i, err_q = (a.astype(float) for a in rx.last_errors)
        saved_i, saved_q = (a.astype(float) for a in rx.last_saved)
        ratio = np.sum(err_i ** 2 + err_q ** 2) / np.sum(saved_i ** 2 + saved_q ** 2)
        correlation = np.mean([
            abs(np.vdot(estimate[e], scenario.channel[e]))
            / (np.linalg.norm(estimate[e]) * np.linalg.norm(scenario.channel[e]) + 1e-30)
            for e in range(m.ELEMENTS)])
        rows.append((errors, ratio, correlation))
    return acquired, rows


def misalignment(estimate, channel):
    """Estimate error after the best common complex gain, relative to the channel."""
    gain = np.vdot(channel, estimate) / np.vdot(channel, channel)
    residual = estimate - gain * channel
    return float(np.sum(np.abs(residual) ** 2) / np.sum(np.abs(gain * channel) ** 2))


def settled_rate(runs):
    errors = sum(sum(r[0] for r in rows[SETTLED:]) for _, rows in runs)
    symbols = sum(m.SYMBOLS * len(rows[SETTLED:]) for _, rows in runs)
    return errors / symbols


def summary(label, settings, seeds, track_blocks):
    runs = [run(seed, track_blocks=track_blocks, **settings) for seed in seeds]
    blocks = []
    for block in range(track_blocks):
        errors = sum(rows[block][0] for _, rows in runs)
        ratio = np.mean([rows[block][1] for _, rows in runs])
        correlation = np.mean([rows[block][2] for _, rows in runs])
        blocks.append((errors / (m.SYMBOLS * len(runs)), 10 * math.log10(ratio), correlation))
    return label, blocks, settled_rate(runs), runs


def print_sweep(seeds, track_blocks):
    print()
    print("ACQ_BLOCKS | estimate error (dB) | SER a | SER b")
    print("-----------+---------------------+-------+------")
    for acq_blocks in SWEEP:
        plain = [run(seed, acq_blocks, track_blocks) for seed in seeds]
        offset = [run(seed, acq_blocks, track_blocks, OFFSET) for seed in seeds]
        error = 10 * math.log10(np.mean([acquired for acquired, _ in plain]))
        print(f"{acq_blocks:10d} | {error:19.1f} | {settled_rate(plain):.3f} | {settled_rate(offset):.3f}")


def print_table(results, track_blocks):
    print()
    print("Per tracking block: symbol error rate / predict error power (dB) / estimate correlation")
    print()
    head = "block " + "".join(f"| {label:^22s}" for label, _, _, _ in results)
    print(head)
    print("-" * len(head))
    for block in range(track_blocks):
        line = f"{block:5d} "
        for _, blocks, _, _ in results:
            ser, ratio, correlation = blocks[block]
            line += f"| {ser:6.3f} {ratio:7.1f} {correlation:6.3f} "
        print(line)
    print("-" * len(head))
    line = f"SER>={SETTLED}"
    for _, _, settled, _ in results:
        line += f"| {settled:22.4f}"
    print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=TRACK_BLOCKS)
    parser.add_argument("--acq-blocks", type=int, default=g.ACQ_BLOCKS)
    parser.add_argument("--no-sweep", action="store_true")
    args = parser.parse_args()
    seeds = SEEDS
    blocks = args.blocks
    acq = args.acq_blocks

    print(f"{len(seeds)} channels of 3 to 6 paths, 24 elements, 22 dB SNR, {blocks} tracking blocks")
    print(f"ACQ_SHIFT {g.ACQ_SHIFT}, MU_ACQ {g.MU_ACQ}, MU_EST {g.MU_EST}, MU_FF {g.MU_FF}, "
          f"MU_FB {g.MU_FB}, KP_SHIFT {g.KP_SHIFT}, KI_SHIFT {g.KI_SHIFT}, "
          f"COMB_SHIFT from the channel power")
    print(f"Symbol error rates count tracking blocks {SETTLED} to {blocks - 1}. "
          f"The estimate error is taken at the end of acquisition without offset.")

    if not args.no_sweep:
        print_sweep(seeds, blocks)

    print(f"\nACQ_BLOCKS {acq}")
    results = [
        summary("a no offset", dict(acq_blocks=acq), seeds, blocks),
        summary("b 0.13 rad/block", dict(acq_blocks=acq, offset=OFFSET), seeds, blocks),
        summary("c b, no derotation", dict(acq_blocks=acq, offset=OFFSET, derotate=False), seeds, blocks),
        summary("d a, zero history", dict(acq_blocks=acq, probe_history=False), seeds, blocks),
    ]
    print_table(results, blocks)

    failed = [label for label, _, settled, _ in results[:2] if settled > SER_LIMIT]
    print()
    if failed:
        print(f"FAIL: symbol error rate from tracking block {SETTLED} above "
              f"{SER_LIMIT:.0%}: {', '.join(failed)}")
        return 1
    print(f"PASS: symbol error rate from tracking block {SETTLED} within {SER_LIMIT:.0%} in a and b")
    return 0


if __name__ == "__main__":
    sys.exit(main())
