#!/usr/bin/env python3
# Test case writer for tests/cases

import argparse
import filecmp
import os
import sys
import tempfile

import vp8_tables as t
from vp8dec import decode_sequence
from vp8enc import FrameKnobs, StreamGenerator

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

WORKLOAD_INTER = dict(tokens_per_mb=160, zero_ratio=0.45, large_ratio=0.08, skip_ratio=0.1,
                      intra_ratio=0.05, inter_mode_weights=(30, 20, 30, 30, 1))


def key_then_inter(width, height, log2_parts, inter_frames=1, **extra):
    frames = [FrameKnobs(key=True, width=width, height=height, log2_parts=log2_parts, **extra)]
    for _ in range(inter_frames):
        frames.append(FrameKnobs(key=False, width=width, height=height, log2_parts=log2_parts,
                                 mv_update_density=0.05, **extra))
    return frames


def case_list():
    cases = {}

    cases["workload"] = dict(seed=1001, measured=1, frames=[
        FrameKnobs(key=True, width=120, height=8, log2_parts=2, tokens_per_mb=60, skip_ratio=0.1),
        FrameKnobs(key=False, width=120, height=8, log2_parts=2, **WORKLOAD_INTER),
    ])

    updates = dict(coef_update_density=0.08, mv_update_density=0.3, mode_prob_update=True)
    cases["refresh0"] = dict(seed=1002, frames=[
        FrameKnobs(key=True, width=8, height=4, log2_parts=1, refresh_entropy_probs=False, **updates),
        FrameKnobs(key=False, width=8, height=4, log2_parts=1, refresh_entropy_probs=False, **updates),
        FrameKnobs(key=False, width=8, height=4, log2_parts=1, refresh_entropy_probs=False, **updates),
    ])

    cases["segmap"] = dict(seed=1003, frames=[
        FrameKnobs(key=True, width=24, height=12, log2_parts=2, segmentation=True, update_map=True,
                   update_segment_data=True, lf_delta_enabled=True, lf_delta_update=True),
        FrameKnobs(key=False, width=24, height=12, log2_parts=2, segmentation=True, update_map=False,
                   update_segment_data=False, lf_delta_enabled=True),
    ])

    cases["parts1"] = dict(seed=1004, frames=key_then_inter(8, 2, 0))
    cases["parts2"] = dict(seed=1005, frames=key_then_inter(8, 4, 1))
    cases["parts8"] = dict(seed=1006, frames=key_then_inter(8, 8, 3))
    cases["narrow"] = dict(seed=1007, frames=key_then_inter(1, 8, 2))
    cases["wide"] = dict(seed=1008, frames=key_then_inter(128, 2, 2, tokens_per_mb=40))

    every_mode = dict(ymode_weights=(1, 1, 1, 1, 2), inter_mode_weights=(2, 2, 2, 2, 3), split_weights=(1, 1, 1, 1),
                      sub_mv_weights=(1, 1, 1, 1), ref_weights=(2, 1, 1), long_mv_ratio=0.5, intra_ratio=0.25,
                      tokens_per_mb=20)
    cases["modes"] = dict(seed=1009, require_modes=True, frames=[
        FrameKnobs(key=True, width=16, height=8, log2_parts=2, **every_mode),
        FrameKnobs(key=False, width=16, height=8, log2_parts=2, **every_mode),
        FrameKnobs(key=False, width=16, height=8, log2_parts=1, max_values=True, **every_mode),
    ])

    heavy = dict(large_ratio=0.35, max_values=True, end16_ratio=0.2, zero_run_ratio=0.05, empty_block_ratio=0.2,
                 tokens_per_mb=120, ymode_weights=(2, 1, 1, 1, 2), inter_mode_weights=(1, 1, 1, 1, 2))
    cases["tokens"] = dict(seed=1010, require_tokens=True, frames=[
        FrameKnobs(key=True, width=8, height=4, log2_parts=1, **heavy),
        FrameKnobs(key=False, width=8, height=4, log2_parts=1, **heavy),
    ])

    cases["multi"] = dict(seed=1011, frames=[
        FrameKnobs(key=True, width=4, height=3, log2_parts=0),
        FrameKnobs(key=False, width=4, height=3, log2_parts=1, coef_update_density=0.02),
        FrameKnobs(key=True, width=4, height=3, log2_parts=2, refresh_entropy_probs=False, coef_update_density=0.02),
        FrameKnobs(key=False, width=4, height=3, log2_parts=2, mv_update_density=0.2),
    ])

    # two rows per partition, so every engine saves and restores both partition slots
    cases["slots8"] = dict(seed=1012, frames=key_then_inter(6, 16, 3) + key_then_inter(6, 12, 3))

    # The leading engine crosses column 32 while the engines behind it read columns 16 to 31, and a new
    # segment map makes the flags of rows r and r - 4 differ, so an early flag write shows in the records.
    ahead = dict(tokens_per_mb=20, skip_ratio=0.3, segmentation=True, update_map=True, update_segment_data=True)
    cases["ahead"] = dict(seed=1013, frames=[
        FrameKnobs(key=True, width=40, height=10, log2_parts=2, **ahead),
        FrameKnobs(key=False, width=40, height=10, log2_parts=2, **ahead),
    ])

    # one skipped macroblock, the shortest frame, for the frame count of 255 and more
    cases["count"] = dict(seed=1014, frames=[
        FrameKnobs(key=True, width=1, height=1, log2_parts=0, skip_ratio=1.0, tokens_per_mb=0),
    ])
    return cases


def memh_line(value, digits):
    return f"{value:0{digits}x}\n"


def beats_of(data):
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        beats.append(int.from_bytes(chunk.ljust(8, b"\0"), "little"))
    return beats


def write_stream(path, name, frames):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/make_cases.py, case {name}. Stream words, see model/README.rst.\n")
        handle.write(memh_line(len(frames), 16))
        for beats, partitions in frames:
            for beat in beats:
                handle.write(memh_line(beat, 16))
            for data in partitions:
                words = beats_of(data)
                handle.write(memh_line(len(words), 16))
                for word in words:
                    handle.write(memh_line(word, 16))


def write_records(path, name, kind, records):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/make_cases.py, case {name}. {kind} records, bit 64 = last.\n")
        handle.write(memh_line(len(records), 17))
        for last, data in records:
            handle.write(memh_line(last << 64 | data, 17))


def write_meta(path, name, frames, hdr, coef, stats, measured):
    lines = [
        f"// Generated by model/make_cases.py, case {name}.",
        "// word 0: frame count, word 1: frame measured for throughput,",
        "// then per frame: macroblocks, header records, coefficient records, tokens, token bools.",
    ]
    words = [len(frames), measured]
    for index in range(len(frames)):
        words += [stats[index]["macroblocks"], len(hdr[index]), len(coef[index]), stats[index]["tokens"],
                  stats[index]["token_bools"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for word in words:
            handle.write(memh_line(word, 16))


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_stream(path):
    words = read_words(path)
    frames = []
    position = 1
    for _ in range(words[0]):
        beats = words[position:position + 5]
        position += 5
        sizes = [(beats[0] >> 32) & 0xFFFFFF]
        for beat in beats[1:]:
            sizes += [(beat >> 32) & 0xFFFFFF, beat & 0xFFFFFF]
        partitions = []
        for ring in range(9):
            count = words[position]
            data = b"".join(w.to_bytes(8, "little") for w in words[position + 1:position + 1 + count])
            position += 1 + count
            partitions.append(data[:sizes[ring]])
        frames.append((beats, partitions))
    assert position == len(words)
    return frames


def read_records(path):
    words = read_words(path)
    assert words[0] == len(words) - 1
    return [(w >> 64, w & ((1 << 64) - 1)) for w in words[1:]]


def verify_folder(folder):
    # decode the written stream again and compare with the written records
    hdr, coef, _ = decode_sequence(read_stream(os.path.join(folder, "stream.memh")))
    if [r for f in hdr for r in f] != read_records(os.path.join(folder, "hdr.memh")):
        raise SystemExit(f"make_cases: {folder}: header records do not match the stream read back")
    if [r for f in coef for r in f] != read_records(os.path.join(folder, "coef.memh")):
        raise SystemExit(f"make_cases: {folder}: coefficient records do not match the stream read back")


def token_census(coef_frames):
    seen = set()
    blocks_to_16 = 0
    zero_runs = 0
    y2_mbs = 0
    no_y2_mbs = 0
    for records in coef_frames:
        last_index = {}
        for _, word in records:
            kind = word >> 62
            if kind == 0:
                block = (word >> 43) & 31
                index = (word >> 39) & 15
                value = word & 0xFFFF
                magnitude = abs(value - 0x10000 if value & 0x8000 else value)
                if magnitude <= 4:
                    seen.add(f"dct{magnitude}")
                else:
                    category = max(c for c in range(6) if magnitude >= t.DCT_CAT_BASE[c])
                    seen.add(f"cat{category + 1}")
                if magnitude == 2114:
                    seen.add("largest")
                last_index[block] = index
            elif kind == 1:
                flags = (word >> 19) & ((1 << 25) - 1)
                skip = (word >> 47) & 1
                if not skip:
                    if flags >> 24 & 1:
                        y2_mbs += 1
                    elif (word >> 19) & 0xFFFFFF:
                        no_y2_mbs += 1
                for block in range(25):
                    coded = (flags >> block) & 1
                    if coded and block not in last_index:
                        zero_runs += 1
                    elif coded and last_index[block] == 15:
                        blocks_to_16 += 1
                    elif coded:
                        seen.add("eob")
                last_index = {}
    return seen, blocks_to_16, zero_runs, y2_mbs, no_y2_mbs


def build(name, spec, out_root):
    generator = StreamGenerator(spec["seed"])
    frames = []
    expected = []
    stats = []
    census = {}
    for knobs in spec["frames"]:
        beats, partitions, hdr, coef, frame_stats = generator.frame(knobs)
        frames.append((beats, partitions))
        expected.append((hdr, coef))
        stats.append(frame_stats)
        for mode, count in frame_stats["modes"].items():
            census[mode] = census.get(mode, 0) + count

    hdr, coef, _ = decode_sequence(frames)
    for index, (want_hdr, want_coef) in enumerate(expected):
        if want_hdr != hdr[index] or want_coef != coef[index]:
            raise SystemExit(f"make_cases: {name} frame {index}: decoder records differ from the generator")

    if spec.get("require_modes"):
        needed = ["dc", "v", "h", "tm", "b_pred", "nearest", "near", "zero", "new", "split0", "split1",
                  "split2", "split3", "sub_left", "sub_above", "sub_zero", "sub_new", "long_mv"]
        needed += [f"b{mode}" for mode in range(10)]
        missing = [mode for mode in needed if mode not in census]
        if missing:
            raise SystemExit(f"make_cases: {name} lacks modes {missing}")
        key_b_pred = any(s["modes"].get("b_pred") for s, k in zip(stats, spec["frames"]) if k.key)
        inter_b_pred = any(s["modes"].get("b_pred") for s, k in zip(stats, spec["frames"]) if not k.key)
        if not (key_b_pred and inter_b_pred):
            raise SystemExit(f"make_cases: {name} lacks B_PRED in key or inter frames")

    if spec.get("require_tokens"):
        seen, blocks_to_16, zero_runs, y2_mbs, no_y2_mbs = token_census(coef)
        needed = {"eob", "dct1", "dct2", "dct3", "dct4", "largest"} | {f"cat{c}" for c in range(1, 7)}
        if needed - seen or not blocks_to_16 or not y2_mbs or not no_y2_mbs:
            raise SystemExit(f"make_cases: {name} lacks {sorted(needed - seen)} or blocks to 16 or Y2 kinds")
        print(f"make_cases: {name}: {blocks_to_16} blocks end at 16, {zero_runs} of ZERO tokens only, "
              f"{y2_mbs} coded MBs with Y2, {no_y2_mbs} without")

    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    write_stream(os.path.join(folder, "stream.memh"), name, frames)
    write_records(os.path.join(folder, "hdr.memh"), name, "Header", [r for f in hdr for r in f])
    write_records(os.path.join(folder, "coef.memh"), name, "Coefficient", [r for f in coef for r in f])
    write_meta(os.path.join(folder, "meta.memh"), name, frames, hdr, coef, stats, spec.get("measured", 0))
    verify_folder(folder)

    size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    shapes = ", ".join(f"{'key' if k.key else 'inter'} {k.width}x{k.height} P={1 << k.log2_parts}"
                       for k in spec["frames"])
    tokens = [s["tokens"] / max(1, s["coded_macroblocks"]) for s in stats]
    print(f"make_cases: {name}: {shapes}; tokens per coded MB "
          f"{', '.join(f'{x:.0f}' for x in tokens)}; {size / 1e6:.2f} MB")
    return size


def main():
    parser = argparse.ArgumentParser(description="write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--check", action="store_true", help="compare fresh cases with those in --out")
    args = parser.parse_args()

    cases = case_list()
    names = args.names or list(cases)
    for name in names:
        if name not in cases:
            print(f"make_cases: unknown case {name}")
            return 1
    if args.check:
        stale = []
        with tempfile.TemporaryDirectory() as scratch:
            for name in names:
                build(name, cases[name], scratch)
                for file_name in sorted(os.listdir(os.path.join(scratch, name))):
                    committed = os.path.join(args.out, name, file_name)
                    fresh = os.path.join(scratch, name, file_name)
                    if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                        stale.append(f"{name}/{file_name}")
        if stale:
            print("make_cases: FAIL, out of date: " + ", ".join(stale))
            return 1
        print(f"make_cases: {len(names)} cases match the generator")
        return 0

    total = 0
    for name in names:
        total += build(name, cases[name], args.out)
    print(f"make_cases: {len(names)} cases, {total / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
