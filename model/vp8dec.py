#!/usr/bin/env python3
# VP8 partition decoder, expected records

import copy

import vp8_tables as t
from boolcoder import BoolDecoder

# record kinds
HDR_FRAME = 1
HDR_SEGMENT_Q = 2
HDR_SEGMENT_LF = 3
HDR_LF_DELTA = 4
HDR_MB = 8
HDR_BMODE = 9
HDR_SPLITMV = 10
COEF_COEF = 0
COEF_MB_END = 1
COEF_FRAME_END = 2

SEGMENT_KEPT = 7
MARGIN = 16 << 3

# deliberate faults for showing that the check catches them
FAULTS = ("y2-left-reset", "no-sign-bias", "no-mv-clamp", "skip-keeps-context")


class DecodeError(Exception):
    pass


def u16(value):
    return value & 0xFFFF


def quarter_pel(component):
    # Vectors are held doubled, as the prediction and clamping of the VP8 Data Format and Decoding Guide
    # section 18.1 use them; records carry the quarter-pel value of section 17.1.
    if component & 1:
        raise DecodeError("odd luma vector component")
    return component >> 1


def parse_config(beats):
    if len(beats) != 5:
        raise DecodeError("configuration packet must have 5 beats")
    for index, beat in enumerate(beats):
        if (beat >> 60) != index or (beat >> 56) & 0xF:
            raise DecodeError(f"configuration beat {index} has a wrong index field")
    head = beats[0]
    config = {
        "width": head & 0xFF,
        "height": (head >> 8) & 0xFF,
        "key": (head >> 24) & 1,
        "log2_parts": (head >> 25) & 3,
        "first_size": (head >> 32) & 0xFFFFFF,
    }
    sizes = []
    for beat in beats[1:]:
        sizes.append((beat >> 32) & 0xFFFFFF)
        sizes.append(beat & 0xFFFFFF)
    config["part_sizes"] = sizes
    return config


class MacroblockInfo:
    __slots__ = ("ref", "ymode", "uvmode", "mv", "bmodes", "sub_mvs", "split", "segment", "skip")

    def __init__(self):
        self.ref = 0
        self.ymode = t.DC_PRED
        self.uvmode = t.DC_PRED
        self.mv = (0, 0)
        self.bmodes = None
        self.sub_mvs = [(0, 0)] * 16
        self.split = 0
        self.segment = 0
        self.skip = 0


OUTSIDE = MacroblockInfo()


class Vp8Decoder:
    def __init__(self, faults=()):
        for fault in faults:
            if fault not in FAULTS:
                raise ValueError(f"unknown fault {fault}")
        self.faults = set(faults)
        self.started = False
        self._load_defaults()

    # persistent state

    def _load_defaults(self):
        self.coef_probs = copy.deepcopy(t.COEF_DEFAULT)
        self.ymode_prob = list(t.YMODE_PROB)
        self.uv_mode_prob = list(t.UV_MODE_PROB)
        self.mv_probs = [list(p) for p in t.MV_DEFAULT_PROB]
        self.segment_absolute = 0
        self.segment_quant = [0] * 4
        self.segment_lf = [0] * 4
        self.ref_lf_delta = [0] * 4
        self.mode_lf_delta = [0] * 4

    def _save_entropy(self):
        return (copy.deepcopy(self.coef_probs), list(self.ymode_prob), list(self.uv_mode_prob),
                [list(p) for p in self.mv_probs])

    def _restore_entropy(self, saved):
        self.coef_probs, self.ymode_prob, self.uv_mode_prob, self.mv_probs = saved

    # frame

    def decode_frame(self, beats, partitions):
        config = parse_config(beats)
        if not self.started and not config["key"]:
            raise DecodeError("the first frame must be a key frame")
        self.started = True
        first = partitions[0]
        if len(first) != config["first_size"]:
            raise DecodeError("first partition size differs from the configuration")
        width = config["width"]
        height = config["height"]
        if not (1 <= width <= 128 and 1 <= height <= 128):
            raise DecodeError("frame size out of range")
        self.width = width
        self.height = height
        self.key = config["key"]
        self.hdr = []
        self.coef = []
        self.segment_codes = {}

        reader = BoolDecoder(first)
        header = self._frame_header(reader, config)
        saved = None if header["refresh_entropy_probs"] else self._save_entropy()
        self._coef_updates(reader)
        self._mode_header(reader, header)

        self._emit_frame_records(header)
        self.info = [[MacroblockInfo() for _ in range(width)] for _ in range(height)]
        for row in range(height):
            for col in range(width):
                self._macroblock_header(reader, header, row, col)

        count = 1 << header["log2_parts"]
        readers = []
        for index in range(count):
            data = partitions[1 + index]
            if len(data) != config["part_sizes"][index]:
                raise DecodeError(f"token partition {index} size differs from the configuration")
            readers.append(BoolDecoder(data))
        self._tokens(readers, header)
        self.coef.append((1, COEF_FRAME_END << 62))

        if saved is not None:
            self._restore_entropy(saved)
        self.readers = [reader] + readers
        self.stats = {
            "first_bools": reader.bools,
            "token_bools": sum(r.bools for r in readers),
        }
        return self.hdr, self.coef

    def _frame_header(self, reader, config):
        header = {"key": self.key}
        if self.key:
            self._load_defaults()
            header["color_space"] = reader.get_literal(1)
            header["clamping_type"] = reader.get_literal(1)
        else:
            header["color_space"] = 0
            header["clamping_type"] = 0

        # segmentation
        header["segmentation_enabled"] = reader.get_literal(1)
        header["update_map"] = 0
        self.segment_tree_probs = [255, 255, 255]
        if header["segmentation_enabled"]:
            header["update_map"] = reader.get_literal(1)
            update_data = reader.get_literal(1)
            if update_data:
                self.segment_absolute = reader.get_literal(1)
                self.segment_quant = [reader.get_flag_signed(7) for _ in range(4)]
                self.segment_lf = [reader.get_flag_signed(6) for _ in range(4)]
            if header["update_map"]:
                self.segment_tree_probs = [reader.get_literal(8) if reader.get_literal(1) else 255
                                           for _ in range(3)]

        # loop filter
        header["filter_type"] = reader.get_literal(1)
        header["loop_filter_level"] = reader.get_literal(6)
        header["sharpness"] = reader.get_literal(3)
        header["lf_delta_enabled"] = reader.get_literal(1)
        if header["lf_delta_enabled"]:
            if reader.get_literal(1):
                for index in range(4):
                    if reader.get_literal(1):
                        self.ref_lf_delta[index] = reader.get_signed(6)
                for index in range(4):
                    if reader.get_literal(1):
                        self.mode_lf_delta[index] = reader.get_signed(6)

        # partitions and quantizers
        header["log2_parts"] = reader.get_literal(2)
        if header["log2_parts"] != config["log2_parts"]:
            raise DecodeError("partition count of the frame header differs from the configuration")
        header["y_ac_qi"] = reader.get_literal(7)
        for name in ("y_dc_delta", "y2_dc_delta", "y2_ac_delta", "uv_dc_delta", "uv_ac_delta"):
            header[name] = reader.get_flag_signed(4)

        # reference updates
        if self.key:
            header["refresh_entropy_probs"] = reader.get_literal(1)
            header.update(refresh_golden=1, refresh_alt=1, copy_to_golden=0, copy_to_alt=0,
                          sign_bias_golden=0, sign_bias_alt=0, refresh_last=1)
        else:
            header["refresh_golden"] = reader.get_literal(1)
            header["refresh_alt"] = reader.get_literal(1)
            header["copy_to_golden"] = 0 if header["refresh_golden"] else reader.get_literal(2)
            header["copy_to_alt"] = 0 if header["refresh_alt"] else reader.get_literal(2)
            header["sign_bias_golden"] = reader.get_literal(1)
            header["sign_bias_alt"] = reader.get_literal(1)
            header["refresh_entropy_probs"] = reader.get_literal(1)
            header["refresh_last"] = reader.get_literal(1)
        return header

    def _coef_updates(self, reader):
        for block_type in range(4):
            for band in range(8):
                for ctx in range(3):
                    probs = self.coef_probs[block_type][band][ctx]
                    for node in range(11):
                        if reader.get(t.COEF_UPDATE_PROB[block_type][band][ctx][node]):
                            probs[node] = reader.get_literal(8)

    def _mode_header(self, reader, header):
        header["mb_no_coeff_skip"] = reader.get_literal(1)
        header["prob_skip_false"] = reader.get_literal(8) if header["mb_no_coeff_skip"] else 0
        if self.key:
            return
        header["prob_intra"] = reader.get_literal(8)
        header["prob_last"] = reader.get_literal(8)
        header["prob_gf"] = reader.get_literal(8)
        if reader.get_literal(1):
            self.ymode_prob = [reader.get_literal(8) for _ in range(4)]
        if reader.get_literal(1):
            self.uv_mode_prob = [reader.get_literal(8) for _ in range(3)]
        for comp in range(2):
            for index in range(t.MVP_COUNT):
                if reader.get(t.MV_UPDATE_PROB[comp][index]):
                    value = reader.get_literal(7)
                    self.mv_probs[comp][index] = value << 1 if value else 1

    def _emit_frame_records(self, h):
        word = HDR_FRAME << 60
        word |= h["key"] << 59
        word |= h["color_space"] << 58
        word |= h["clamping_type"] << 57
        word |= h["log2_parts"] << 55
        word |= h["filter_type"] << 54
        word |= h["loop_filter_level"] << 48
        word |= h["sharpness"] << 45
        word |= h["y_ac_qi"] << 38
        word |= (h["y_dc_delta"] & 31) << 33
        word |= (h["y2_dc_delta"] & 31) << 28
        word |= (h["y2_ac_delta"] & 31) << 23
        word |= (h["uv_dc_delta"] & 31) << 18
        word |= (h["uv_ac_delta"] & 31) << 13
        word |= h["refresh_entropy_probs"] << 12
        word |= h["refresh_golden"] << 11
        word |= h["refresh_alt"] << 10
        word |= h["copy_to_golden"] << 8
        word |= h["copy_to_alt"] << 6
        word |= h["sign_bias_golden"] << 5
        word |= h["sign_bias_alt"] << 4
        word |= h["refresh_last"] << 3
        word |= h["mb_no_coeff_skip"] << 2
        word |= h["segmentation_enabled"] << 1
        word |= h["update_map"]
        self.hdr.append((0, word))

        word = HDR_SEGMENT_Q << 60 | self.segment_absolute << 59
        for segment in range(4):
            word |= (self.segment_quant[segment] & 0xFF) << (8 * segment)
        self.hdr.append((0, word))

        word = HDR_SEGMENT_LF << 60
        for segment in range(4):
            word |= (self.segment_lf[segment] & 0x7F) << (7 * segment)
        self.hdr.append((0, word))

        word = HDR_LF_DELTA << 60 | h["lf_delta_enabled"] << 59
        for index in range(4):
            word |= (self.ref_lf_delta[index] & 0x7F) << (28 + 7 * index)
            word |= (self.mode_lf_delta[index] & 0x7F) << (7 * index)
        self.hdr.append((0, word))

    # macroblock headers

    def _neighbour(self, row, col):
        if row < 0 or col < 0 or col >= self.width:
            return OUTSIDE
        return self.info[row][col]

    def _macroblock_header(self, reader, header, row, col):
        mb = self.info[row][col]
        if header["update_map"]:
            mb.segment = reader.get_tree(t.SEGMENT_ID_TREE, self.segment_tree_probs)
            segment_code = mb.segment
        elif header["segmentation_enabled"]:
            segment_code = SEGMENT_KEPT
        else:
            segment_code = 0
        mb.skip = reader.get(header["prob_skip_false"]) if header["mb_no_coeff_skip"] else 0

        if self.key:
            self._intra_modes_key(reader, mb, row, col)
        elif reader.get(header["prob_intra"]):
            mb.ref = 1
            if reader.get(header["prob_last"]):
                mb.ref = 2 + reader.get(header["prob_gf"])
            self._inter_modes(reader, header, mb, row, col)
        else:
            self._intra_modes_inter(reader, mb)

        word = HDR_MB << 60 | row << 53 | col << 46 | segment_code << 43 | mb.skip << 42
        word |= mb.ref << 40 | mb.ymode << 37 | mb.uvmode << 35 | mb.split << 33
        word |= u16(quarter_pel(mb.mv[0])) << 16 | u16(quarter_pel(mb.mv[1]))
        last_mb = row == self.height - 1 and col == self.width - 1
        extra = []
        if mb.ref == 0 and mb.ymode == t.B_PRED:
            for half in range(2):
                modes = 0
                for index in range(8):
                    modes |= mb.bmodes[8 * half + index] << (4 * index)
                extra.append(HDR_BMODE << 60 | half << 59 | modes)
        elif mb.ref and mb.ymode == t.MV_SPLIT:
            for index in range(16):
                mv = mb.sub_mvs[index]
                record = HDR_SPLITMV << 60 | index << 56
                extra.append(record | u16(quarter_pel(mv[0])) << 16 | u16(quarter_pel(mv[1])))
        words = [word] + extra
        for index, data in enumerate(words):
            self.hdr.append((1 if last_mb and index == len(words) - 1 else 0, data))
        self.segment_codes[(row, col)] = segment_code

    def _intra_modes_key(self, reader, mb, row, col):
        mb.ymode = reader.get_tree(t.KF_YMODE_TREE, t.KF_YMODE_PROB)
        if mb.ymode == t.B_PRED:
            above_mb = self._neighbour(row - 1, col)
            left_mb = self._neighbour(row, col - 1)
            modes = [0] * 16
            for index in range(16):
                if index >= 4:
                    above = modes[index - 4]
                else:
                    above = self._bottom_mode(above_mb, index)
                if index & 3:
                    left = modes[index - 1]
                else:
                    left = self._right_mode(left_mb, index)
                modes[index] = reader.get_tree(t.BMODE_TREE, t.KF_BMODE_PROB[above][left])
            mb.bmodes = modes
        mb.uvmode = reader.get_tree(t.UV_MODE_TREE, t.KF_UV_MODE_PROB)

    @staticmethod
    def _bottom_mode(mb, index):
        if mb is OUTSIDE:
            return t.B_DC_PRED
        if mb.ymode == t.B_PRED:
            return mb.bmodes[12 + index]
        return t.IMPLIED_BMODE[mb.ymode]

    @staticmethod
    def _right_mode(mb, index):
        if mb is OUTSIDE:
            return t.B_DC_PRED
        if mb.ymode == t.B_PRED:
            return mb.bmodes[index + 3]
        return t.IMPLIED_BMODE[mb.ymode]

    def _intra_modes_inter(self, reader, mb):
        mb.ref = 0
        mb.ymode = reader.get_tree(t.YMODE_TREE, self.ymode_prob)
        if mb.ymode == t.B_PRED:
            mb.bmodes = [reader.get_tree(t.BMODE_TREE, t.BMODE_PROB) for _ in range(16)]
        mb.uvmode = reader.get_tree(t.UV_MODE_TREE, self.uv_mode_prob)

    def _bounds(self, row, col):
        return (-(row * 16 << 3) - MARGIN, ((self.height - 1 - row) * 16 << 3) + MARGIN,
                -(col * 16 << 3) - MARGIN, ((self.width - 1 - col) * 16 << 3) + MARGIN)

    def _clamp(self, mv, bounds):
        if "no-mv-clamp" in self.faults:
            return mv
        top, bottom, left, right = bounds
        return (min(max(mv[0], top), bottom), min(max(mv[1], left), right))

    def _near_mvs(self, header, mb, row, col):
        sign_bias = [0, 0, header["sign_bias_golden"], header["sign_bias_alt"]]
        if "no-sign-bias" in self.faults:
            sign_bias = [0, 0, 0, 0]
        neighbours = [(self._neighbour(row - 1, col), 2), (self._neighbour(row, col - 1), 2),
                      (self._neighbour(row - 1, col - 1), 1)]
        mvs = [(0, 0)] * 4
        counts = [0, 0, 0, 0]
        slot = 0
        for other, weight in neighbours:
            if other.ref == 0:
                continue
            if other.mv == (0, 0):
                counts[0] += weight
                continue
            mv = other.mv
            if sign_bias[other.ref] != sign_bias[mb.ref]:
                mv = (-mv[0], -mv[1])
            if mv != mvs[slot]:
                slot += 1
                mvs[slot] = mv
            counts[slot] += weight

        # three different vectors: a third equal to the first adds to it
        if counts[3] and mvs[3] == mvs[1]:
            counts[1] += 1

        counts[3] = sum(weight for other, weight in neighbours if other.ref and other.ymode == t.MV_SPLIT)
        if counts[2] > counts[1]:
            counts[1], counts[2] = counts[2], counts[1]
            mvs[1], mvs[2] = mvs[2], mvs[1]
        if counts[1] >= counts[0]:
            mvs[0] = mvs[1]
        bounds = self._bounds(row, col)
        best = self._clamp(mvs[0], bounds)
        nearest = self._clamp(mvs[1], bounds)
        near = self._clamp(mvs[2], bounds)
        return best, nearest, near, counts

    def _read_mv_component(self, reader, probs):
        if reader.get(probs[t.MVP_IS_SHORT]):
            value = 0
            for bit in range(3):
                value |= reader.get(probs[t.MVP_BITS + bit]) << bit
            for bit in range(t.MV_LONG_BITS - 1, 3, -1):
                value |= reader.get(probs[t.MVP_BITS + bit]) << bit
            if not (value & 0xFFF0) or reader.get(probs[t.MVP_BITS + 3]):
                value += 8
        else:
            value = reader.get_tree(t.SMALL_MV_TREE, probs[t.MVP_SHORT:t.MVP_SHORT + 7])
        if value and reader.get(probs[t.MVP_SIGN]):
            value = -value
        return value

    def _read_mv(self, reader, base):
        row = self._read_mv_component(reader, self.mv_probs[0]) * 2
        col = self._read_mv_component(reader, self.mv_probs[1]) * 2
        return (base[0] + row, base[1] + col)

    def _inter_modes(self, reader, header, mb, row, col):
        best, nearest, near, counts = self._near_mvs(header, mb, row, col)
        probs = [t.MODE_CONTEXTS[counts[node]][node] for node in range(4)]
        mb.ymode = reader.get_tree(t.MV_REF_TREE, probs)
        mb.uvmode = 0
        if mb.ymode == t.MV_SPLIT:
            mb.split = reader.get_tree(t.MBSPLIT_TREE, t.MBSPLIT_PROB)
            self._split_mvs(reader, mb, row, col, best)
            mb.mv = mb.sub_mvs[15]
            return
        if mb.ymode == t.MV_NEAREST:
            mb.mv = nearest
        elif mb.ymode == t.MV_NEAR:
            mb.mv = near
        elif mb.ymode == t.MV_ZERO:
            mb.mv = (0, 0)
        else:
            mb.mv = self._read_mv(reader, best)
        mb.sub_mvs = [mb.mv] * 16

    def _split_mvs(self, reader, mb, row, col, best):
        left_mb = self._neighbour(row, col - 1)
        above_mb = self._neighbour(row - 1, col)
        partition_of = t.MBSPLIT_MAP[mb.split]
        sub_mvs = [None] * 16
        for part in range(t.MBSPLIT_COUNT[mb.split]):
            first = partition_of.index(part)
            if first & 3:
                left = sub_mvs[first - 1]
            else:
                left = left_mb.sub_mvs[first + 3] if left_mb.ref else (0, 0)
            if first >= 4:
                above = sub_mvs[first - 4]
            else:
                above = above_mb.sub_mvs[first + 12] if above_mb.ref else (0, 0)
            if left == above:
                context = 4 if above == (0, 0) else 3
            elif above == (0, 0):
                context = 2
            elif left == (0, 0):
                context = 1
            else:
                context = 0
            choice = reader.get_tree(t.SUB_MV_REF_TREE, t.SUB_MV_REF_PROB[context])
            if choice == t.SUB_LEFT:
                mv = left
            elif choice == t.SUB_ABOVE:
                mv = above
            elif choice == t.SUB_ZERO:
                mv = (0, 0)
            else:
                mv = self._read_mv(reader, best)
            for index in range(16):
                if partition_of[index] == part:
                    sub_mvs[index] = mv
        mb.sub_mvs = sub_mvs

    # tokens

    def _block_tokens(self, reader, block_type, first, ctx):
        probs = self.coef_probs[block_type]
        values = []
        index = first
        previous_zero = False
        while index < 16:
            p = probs[t.COEF_BANDS[index]][ctx]
            if not previous_zero and not reader.get(p[0]):
                break
            token = reader.get_tree(t.COEF_TREE, p, start=2)
            if token == t.DCT_0:
                value = 0
                ctx = 0
                previous_zero = True
            else:
                if token <= t.DCT_4:
                    value = token
                else:
                    category = token - t.DCT_CAT1
                    extra = 0
                    for prob in t.PCAT[category]:
                        extra = (extra << 1) | reader.get(prob)
                    value = t.DCT_CAT_BASE[category] + extra
                if reader.get(128):
                    value = -value
                ctx = 1 if abs(value) == 1 else 2
                previous_zero = False
            values.append((index, value))
            index += 1
        coded = index > first
        return values, coded

    def _tokens(self, readers, header):
        width = self.width
        above_y = [[0] * 4 for _ in range(width)]
        above_u = [[0] * 2 for _ in range(width)]
        above_v = [[0] * 2 for _ in range(width)]
        above_y2 = [0] * width
        count = len(readers)
        for row in range(self.height):
            reader = readers[row % count]
            left_y = [0] * 4
            left_u = [0] * 2
            left_v = [0] * 2
            left_y2 = [0]
            for col in range(width):
                mb = self.info[row][col]
                has_y2 = not ((mb.ref == 0 and mb.ymode == t.B_PRED) or (mb.ref and mb.ymode == t.MV_SPLIT))
                segment_code = self.segment_codes[(row, col)]
                flags = 0
                if mb.skip:
                    if "skip-keeps-context" not in self.faults:
                        above_y[col] = [0] * 4
                        above_u[col] = [0] * 2
                        above_v[col] = [0] * 2
                        left_y[:] = [0] * 4
                        left_u[:] = [0] * 2
                        left_v[:] = [0] * 2
                        if has_y2:
                            above_y2[col] = 0
                            left_y2[0] = 0
                else:
                    if not has_y2 and "y2-left-reset" in self.faults:
                        left_y2[0] = 0
                    blocks = []
                    if has_y2:
                        blocks.append((24, t.TYPE_Y2, 0, above_y2, col, left_y2, 0))
                    y_type = t.TYPE_Y_AFTER_Y2 if has_y2 else t.TYPE_Y_WITH_DC
                    y_first = 1 if has_y2 else 0
                    for index in range(16):
                        blocks.append((index, y_type, y_first, above_y[col], index & 3, left_y, index >> 2))
                    for index in range(4):
                        blocks.append((16 + index, t.TYPE_CHROMA, 0, above_u[col], index & 1, left_u, index >> 1))
                    for index in range(4):
                        blocks.append((20 + index, t.TYPE_CHROMA, 0, above_v[col], index & 1, left_v, index >> 1))
                    for block, block_type, first, above, above_index, left, left_index in blocks:
                        ctx = above[above_index] + left[left_index]
                        values, coded = self._block_tokens(reader, block_type, first, ctx)
                        above[above_index] = left[left_index] = int(coded)
                        flags |= int(coded) << block
                        for index, value in values:
                            if value:
                                word = COEF_COEF << 62 | row << 55 | col << 48 | block << 43 | index << 39 | u16(value)
                                self.coef.append((0, word))
                word = COEF_MB_END << 62 | row << 55 | col << 48 | mb.skip << 47 | segment_code << 44 | flags << 19
                self.coef.append((0, word))


def decode_sequence(frames, faults=()):
    """frames: list of (config beats, [first partition, token partitions...])."""
    decoder = Vp8Decoder(faults)
    hdr = []
    coef = []
    stats = []
    for beats, partitions in frames:
        frame_hdr, frame_coef = decoder.decode_frame(beats, partitions)
        hdr.append(frame_hdr)
        coef.append(frame_coef)
        stats.append(decoder.stats)
    return hdr, coef, stats
