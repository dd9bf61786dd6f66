#!/usr/bin/env python3
# Cases of the single-port directed runs

import argparse
import dataclasses
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
from vp8enc import FrameKnobs, StreamGenerator  # noqa: E402


@dataclasses.dataclass
class RunKnobs(FrameKnobs):
    skip_runs: bool = False


class SkipRunGenerator(StreamGenerator):
    """Stream generator whose macroblocks are skipped in runs, drawn row by row."""

    def __init__(self, seed):
        super().__init__(seed)
        self.skip_map = {}

    def frame(self, knobs):
        self.skip_map = {}
        if getattr(knobs, "skip_runs", False):
            layout = random.Random(self.rng.random())
            for row in range(knobs.height):
                column = 0
                skipped = layout.random() < 0.5
                while column < knobs.width:
                    length = layout.randint(1, 8) if skipped else layout.randint(1, 3)
                    for _ in range(length):
                        self.skip_map[(row, column)] = skipped
                        column += 1
                    skipped = not skipped
        return super().frame(knobs)

    def _choose_macroblock(self, head, mb):
        # Force the drawn skip flag through the ratio, so the generator's own draws stay in step.
        if (mb.row, mb.col) not in self.skip_map:
            return super()._choose_macroblock(head, mb)
        knobs = self.knobs
        self.knobs = dataclasses.replace(knobs, skip_ratio=1.0 if self.skip_map[(mb.row, mb.col)] else 0.0)
        try:
            super()._choose_macroblock(head, mb)
        finally:
            self.knobs = knobs


def skip_runs(width, height, log2_parts, seed):
    """Key and inter frame whose macroblocks are skipped in runs of 1 to 8, coded ones in runs of 1 to 3."""
    runs = dict(skip_runs=True, skip_ratio=0.5, tokens_per_mb=90, large_ratio=0.15)
    frames = [RunKnobs(key=True, width=width, height=height, log2_parts=log2_parts, **runs),
              RunKnobs(key=False, width=width, height=height, log2_parts=log2_parts, mv_update_density=0.05,
                       **runs)]
    return dict(seed=seed, frames=frames)


def case_list():
    cases = {
        "skips1": skip_runs(16, 4, 0, 2001),
        "skips2": skip_runs(16, 6, 1, 2002),
        "skips4": skip_runs(16, 8, 2, 2003),
        "skips8": skip_runs(12, 16, 3, 2004),
    }

    # Every token partition is several rings long and the first one carries split vectors and
    # subblock modes, so the header decoder and all four engines keep reading while beats stream in.
    # Short frames give many engine starts, where the directed run lines up the five readers.
    streaming = dict(tokens_per_mb=150, large_ratio=0.3, skip_ratio=0.0, intra_ratio=0.3,
                     ymode_weights=(1, 1, 1, 1, 4), inter_mode_weights=(1, 1, 1, 2, 4), long_mv_ratio=0.6)
    cases["stream"] = dict(seed=2005, frames=[
        FrameKnobs(key=True, width=16, height=4, log2_parts=2, **streaming),
        FrameKnobs(key=False, width=16, height=4, log2_parts=2, **streaming),
        FrameKnobs(key=False, width=16, height=4, log2_parts=2, **streaming),
        FrameKnobs(key=False, width=16, height=4, log2_parts=2, **streaming),
    ])
    return cases


def main():
    parser = argparse.ArgumentParser(description="write the cases of the single-port directed runs")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sp", "cases"))
    arguments = parser.parse_args()

    cases = case_list()
    names = arguments.names or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        print(f"make_cases: unknown case {' '.join(unknown)}")
        return 1

    # build each case with the run generator; make_cases decodes it again and compares the records
    make_cases.StreamGenerator = SkipRunGenerator
    total = 0
    for name in names:
        total += make_cases.build(name, cases[name], arguments.out)
    print(f"make_cases: {len(names)} cases in {arguments.out}, {total / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
