"""Estimate error and ratio test against roll-off, at the register defaults."""

import argparse

import numpy as np

from model import cde, channel

# Both signs, as in the model's accuracy tests
ETAS = [5.4, -3.7, 12.3, -32.04, 77.8, -150.6, 250.2, -320.43]
ROLLOFFS = [0.1, 0.15, 0.2, 0.3, 0.5]

# The channel model applies the receive filter only when it adds noise, so the
# matched receiver at 40 dB is the filter's shape with almost no noise
RECEIVERS = [("none", None), ("matched", 40.0), ("matched", 10.0)]


def search(eta, rolloff, snr_db, seed, guard):
    config = cde.SearchConfig(eta_start=int(np.floor(eta)) - 128, guard=guard)
    blocks = channel.qpsk_blocks(config.limit(), eta, rolloff=rolloff, seed=seed,
                                 snr_db=snr_db)
    return cde.search(blocks, config)


def row(rolloff, snr_db, guard, repeats):
    errors = []
    passed = 0
    blocks = 0
    for repeat in range(repeats):
        for n, eta in enumerate(ETAS):
            result = search(eta, rolloff, snr_db, len(ETAS) * repeat + n, guard)
            errors.append(abs(result.est_eta8 / 8 - eta))
            passed += not result.tests[-1][4]
            blocks += result.blocks_used
    errors = np.array(errors)
    return errors, passed, blocks / len(errors)


def main():
    parser = argparse.ArgumentParser(description="Estimate error against roll-off")
    parser.add_argument("--repeats", type=int, default=8,
                        help="seeds per eta value (default 8)")
    arguments = parser.parse_args()

    count = len(ETAS) * arguments.repeats
    defaults = cde.SearchConfig(eta_start=0)
    print(f"{count} searches a row: {len(ETAS)} eta values from {min(ETAS)} to "
          f"{max(ETAS)} symbols, seeds 0 to {count - 1}")
    print(f"{defaults.trial_count} trials centred on eta, block count "
          f"{defaults.block_count}, MAX_BLOCKS {defaults.max_blocks}, "
          f"RATIO {defaults.ratio / 256}")
    print()
    print("roll-off  filter   SNR    guard  largest  mean   > 1 symbol  passed  blocks")

    # GUARD 9 only at 0.1, where the score-profile table asks for it
    cases = [(0.1, receiver, guard) for guard in (8, 9) for receiver in RECEIVERS]
    cases += [(rolloff, receiver, 8) for rolloff in ROLLOFFS[1:] for receiver in RECEIVERS]
    for rolloff, (filter_name, snr_db), guard in cases:
        errors, passed, blocks = row(rolloff, snr_db, guard, arguments.repeats)
        snr = "-" if snr_db is None else f"{snr_db:.0f} dB"
        print(f"{rolloff:8.2f}  {filter_name:<7s}  {snr:<5s}  {guard:5d}  "
              f"{errors.max():7.3f}  {errors.mean():5.3f}  "
              f"{np.count_nonzero(errors > 1):10d}  {passed:3d}/{count:<3d}  {blocks:6.2f}")


if __name__ == "__main__":
    main()
