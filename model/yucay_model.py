from dataclasses import dataclass

import numpy as np

FP16_NAN = 0x7E00
FP16_INFINITY = 0x7C00
FP32_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
FP32_NEGATIVE_ZERO = 0x80000000

MAX_ROWS = 2048
MAX_COLUMNS = 8192
GROUP_SIZES = (64, 128, 256)

WEIGHT_ERROR = 1 << 0
OUTLIER_ERROR = 1 << 1
ROW_ERROR = 1 << 2
ACTIVATION_ERROR = 1 << 3


# fp16 and fp32 operations

def round_to_format(sign, magnitude, power, exponent_bits, fraction_bits):
    bias = (1 << (exponent_bits - 1)) - 1
    sign_bit = sign << (exponent_bits + fraction_bits)
    if magnitude == 0:
        return sign_bit

    lead = power + magnitude.bit_length() - 1
    quantum = max(lead, 1 - bias) - fraction_bits
    shift = quantum - power
    if shift <= 0:
        mantissa = magnitude << -shift
    else:
        mantissa = magnitude >> shift
        remainder = magnitude - (mantissa << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1

    if mantissa >> (fraction_bits + 1):
        mantissa >>= 1
        quantum += 1

    hidden = 1 << fraction_bits
    if mantissa < hidden:
        return sign_bit | mantissa
    biased = quantum + fraction_bits + bias
    if biased >= (1 << exponent_bits) - 1:
        return sign_bit | (((1 << exponent_bits) - 1) << fraction_bits)
    return sign_bit | (biased << fraction_bits) | (mantissa - hidden)


def fp16_fields(bits):
    sign = bits >> 15
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    significand = fraction if exponent == 0 else fraction | 0x400
    return sign, exponent, significand, max(exponent, 1)


def fp16_is_special(bits):
    return (bits >> 10) & 0x1F == 0x1F


def fp16_is_nan(bits):
    return fp16_is_special(bits) and bits & 0x3FF != 0


def fp16_is_zero(bits):
    return bits & 0x7FFF == 0


def fp32_exact(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    significand = fraction if exponent == 0 else fraction | 0x800000
    return sign, significand, max(exponent, 1) - 150


def fp32_is_special(bits):
    return (bits >> 23) & 0xFF == 0xFF


def fp32_is_nan(bits):
    return fp32_is_special(bits) and bits & 0x7FFFFF != 0


def add32(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_special(a):
        if fp32_is_special(b) and a != b:
            return FP32_NAN
        return a
    if fp32_is_special(b):
        return b

    sign_a, magnitude_a, power_a = fp32_exact(a)
    sign_b, magnitude_b, power_b = fp32_exact(b)
    power = min(power_a, power_b)
    term_a = magnitude_a << (power_a - power)
    term_b = magnitude_b << (power_b - power)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return FP32_NEGATIVE_ZERO if a == b == FP32_NEGATIVE_ZERO else 0
    return round_to_format(int(total < 0), abs(total), power, 8, 23)


def round16(bits):
    if fp32_is_nan(bits):
        return FP16_NAN
    sign, magnitude, power = fp32_exact(bits)
    if fp32_is_special(bits):
        return (sign << 15) | FP16_INFINITY
    return round_to_format(sign, magnitude, power, 5, 10)


def multiply16(value, activation):
    if fp16_is_nan(value) or fp16_is_nan(activation):
        return FP32_NAN
    sign = (value ^ activation) >> 15
    if fp16_is_special(value) or fp16_is_special(activation):
        if fp16_is_zero(value) or fp16_is_zero(activation):
            return FP32_NAN
        return (sign << 31) | FP32_INFINITY

    _, _, significand_v, exponent_v = fp16_fields(value)
    _, _, significand_x, exponent_x = fp16_fields(activation)
    return round_to_format(sign, significand_v * significand_x, exponent_v + exponent_x - 50, 8, 23)


def scaled_group_sum(integer_sum, scale, group_exponent):
    # a special scale gives the canonical NaN even where the group sum is zero
    if fp16_is_special(scale):
        return FP32_NAN
    scale_sign, _, scale_significand, scale_exponent = fp16_fields(scale)
    magnitude = abs(integer_sum) * scale_significand
    if magnitude == 0:
        return 0
    sign = int(integer_sum < 0) ^ scale_sign
    return round_to_format(sign, magnitude, group_exponent + scale_exponent - 50, 8, 23)


# tile arithmetic

def aligned_mantissas(activations, group):
    bits = activations.astype(np.int64)
    sign = bits >> 15
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    significand = np.where(exponent == 0, fraction, fraction | 0x400)
    effective = np.maximum(exponent, 1).reshape(-1, group)

    group_exponent = effective.max(axis=1)
    special = (exponent == 0x1F).reshape(-1, group).any(axis=1)
    shift = group_exponent[:, None] - effective
    aligned = significand.reshape(-1, group) >> shift
    aligned = np.where(sign.reshape(-1, group) == 1, -aligned, aligned)
    return aligned, group_exponent, special


def dense_sums(activations, weights, scales, group):
    rows = weights.shape[0]
    aligned, group_exponent, special = aligned_mantissas(activations, group)
    groups = aligned.shape[0]
    integer_sums = np.einsum("rgk,gk->rg", weights.astype(np.int64).reshape(rows, groups, group), aligned)

    sums = []
    for r in range(rows):
        total = 0
        for g in range(groups):
            if special[g]:
                partial = FP32_NAN
            else:
                partial = scaled_group_sum(int(integer_sums[r, g]), int(scales[r, g]), int(group_exponent[g]))
            total = add32(total, partial)
        sums.append(total)
    return sums


def outlier_sums(activations, records, rows):
    sums = [0] * rows
    for row, column, value in records:
        if row < rows:
            sums[row] = add32(sums[row], multiply16(value, int(activations[column])))
    return sums


def compute_tile(activations, weights, scales, records, group):
    rows, columns = weights.shape
    if columns % group or activations.shape != (columns,) or scales.shape != (rows, columns // group):
        raise ValueError("tile arrays disagree with the tile dimensions")
    if any(column >= columns or row >= MAX_ROWS for row, column, _ in records):
        raise ValueError("out-of-range records are dropped before the tile is computed")

    dense = dense_sums(activations, weights, scales, group)
    outlier = outlier_sums(activations, records, rows)
    return np.array([round16(add32(d, o)) for d, o in zip(dense, outlier)], dtype=np.uint16)


# stream layer

@dataclass
class Streams:
    act_data: np.ndarray
    act_user: np.ndarray
    act_last: np.ndarray
    wgt_data: np.ndarray
    wgt_user: np.ndarray
    wgt_last: np.ndarray
    olr_data: np.ndarray
    olr_user: np.ndarray
    olr_last: np.ndarray


@dataclass
class ResultBeat:
    data: np.ndarray
    last: bool
    user: int
    check_user: bool
    check_data: bool


@dataclass
class TileRecord:
    rows: int
    columns: int
    group: int
    results: np.ndarray = None
    bits_before: int = 0
    bits_own: int = 0
    data_open: bool = False
    dropped_records: int = 0
    discarded_weight_beats: int = 0


def configuration_fields(words):
    return int(words[0]), int(words[1]), int(words[2])


def configuration_is_legal(rows, columns, group):
    return (16 <= rows <= MAX_ROWS and rows % 16 == 0
            and group in GROUP_SIZES
            and group <= columns <= MAX_COLUMNS and columns % group == 0)


def weight_stream_length(rows, columns, group):
    return rows // 8 * (columns // 16 + -(-columns // (4 * group)))


def row_block_roles(columns, group):
    roles = []
    beats_per_scale = 4 * group // 16
    for s in range(-(-columns // (4 * group))):
        roles.append(("scale", s))
        for k in range(s * beats_per_scale, min(columns // 16, (s + 1) * beats_per_scale)):
            roles.append(("weight", k))
    return roles


def weight_beat_nibbles(words):
    shifts = np.arange(0, 16, 4)
    nibbles = (words[..., :, None].astype(np.int64) >> shifts) & 0xF
    nibbles = nibbles.reshape(words.shape[:-1] + (8, 16))
    return np.where(nibbles >= 8, nibbles - 16, nibbles)


class StreamModel:
    def __init__(self, streams, eco=False):
        self.streams = streams
        self.eco = eco
        self.wgt_index = 0
        self.olr_index = 0

    def next_weight_beat(self):
        if self.wgt_index >= len(self.streams.wgt_last):
            raise ValueError("weight stream ends inside a tile")
        index = self.wgt_index
        self.wgt_index += 1
        return index

    def next_outlier_beat(self):
        if self.olr_index >= len(self.streams.olr_last):
            raise ValueError("outlier stream ends inside a tile")
        index = self.olr_index
        self.olr_index += 1
        return index

    def discard_weights(self):
        while not self.streams.wgt_last[self.next_weight_beat()]:
            pass

    def discard_outliers(self):
        while not self.streams.olr_last[self.next_outlier_beat()]:
            pass

    def activation_items(self):
        s = self.streams
        count = len(s.act_last)
        i = 0
        while i < count:
            if not s.act_user[i]:
                yield "discard", None
                i += 1
                continue

            rows, columns, group = configuration_fields(s.act_data[i])
            i += 1
            if not configuration_is_legal(rows, columns, group):
                yield "reject", None
                continue

            tile = TileRecord(rows, columns, group)
            activations = np.zeros(columns, dtype=np.uint16)
            beats = columns // 16
            late = False
            for k in range(beats):
                if i >= count:
                    raise ValueError("activation stream ends inside a tile")
                last = bool(s.act_last[i])
                if s.act_user[i]:
                    if last:
                        raise ValueError("act_tlast on a configuration beat among the activations is not specified")
                    tile.bits_own |= ACTIVATION_ERROR
                    tile.data_open = True
                activations[16 * k:16 * k + 16] = s.act_data[i]
                i += 1
                if last and k < beats - 1:
                    tile.bits_own |= ACTIVATION_ERROR
                    tile.data_open = True
                    break
                late = k == beats - 1 and not last
            yield "tile", (tile, activations)

            # beats after a late act_tlast are discarded through the next act_tlast
            while late and i < count:
                if s.act_user[i]:
                    raise ValueError("a configuration beat inside a discarded run is not specified")
                late = not s.act_last[i]
                i += 1
                yield "discard", None

    def take_weights(self, tile):
        s = self.streams
        rows, columns, group = tile.rows, tile.columns, tile.group
        length = weight_stream_length(rows, columns, group)
        roles = row_block_roles(columns, group)
        blocks = rows // 8
        weight_index = np.full((blocks, columns // 16), -1)
        scale_index = np.full((blocks, -(-columns // (4 * group))), -1)

        position = 0
        while True:
            index = self.next_weight_beat()
            last = bool(s.wgt_last[index])
            if position >= length:
                tile.discarded_weight_beats += 1
                if last:
                    break
                position += 1
                continue

            kind, slot = roles[position % len(roles)]
            block = position // len(roles)
            if bool(s.wgt_user[index]) != (kind == "scale"):
                tile.bits_own |= WEIGHT_ERROR
                tile.data_open = True
            if kind == "scale":
                scale_index[block, slot] = index
            else:
                weight_index[block, slot] = index

            if last and position < length - 1:
                tile.bits_own |= WEIGHT_ERROR
                tile.data_open = True
                break
            if position == length - 1:
                if last:
                    break
                tile.bits_own |= WEIGHT_ERROR
            position += 1

        # beats that never arrived after an early wgt_tlast read as zero
        padded = np.vstack([s.wgt_data, np.zeros((1, 32), dtype=np.uint16)])
        nibbles = weight_beat_nibbles(padded[weight_index])
        weights = nibbles.transpose(0, 2, 1, 3).reshape(rows, columns)

        groups = columns // group
        scale_words = padded[scale_index].reshape(blocks, -1, 8, 4).transpose(0, 2, 1, 3)
        scales = scale_words.reshape(rows, -1)[:, :groups]
        return weights, scales

    def take_records(self, tile):
        s = self.streams
        records = []
        while True:
            index = self.next_outlier_beat()
            for i in range(2):
                if not (int(s.olr_user[index]) >> i) & 1:
                    continue
                value, column, row = (int(word) for word in s.olr_data[index, 4 * i:4 * i + 3])
                outside = column >= tile.columns or row >= MAX_ROWS
                unused = self.eco and tile.rows <= row
                if outside:
                    tile.bits_own |= OUTLIER_ERROR
                if unused:
                    tile.bits_own |= ROW_ERROR
                if outside or unused:
                    tile.dropped_records += 1
                else:
                    records.append((row, column, value))
            if s.olr_last[index]:
                return records

    def run(self):
        tiles = []
        pending = 0
        for kind, item in self.activation_items():
            if kind == "discard":
                pending |= ACTIVATION_ERROR
                continue
            if kind == "reject":
                pending |= ACTIVATION_ERROR
                self.discard_weights()
                self.discard_outliers()
                continue

            tile, activations = item
            tile.bits_before = pending
            pending = 0
            weights, scales = self.take_weights(tile)
            records = self.take_records(tile)
            tile.results = compute_tile(activations, weights, scales, records, tile.group)
            tiles.append(tile)
        return tiles, pending


def result_beats(tiles, trailing_bits=0):
    # an event after a tile's activation load can land during its drain, so
    # its bit is certain only from the next tile on
    beats = []
    certain = 0
    for n, tile in enumerate(tiles):
        certain |= tile.bits_before | tile.bits_own
        if n + 1 < len(tiles):
            following = certain | tiles[n + 1].bits_before | tiles[n + 1].bits_own
        else:
            following = certain | trailing_bits
        check_user = following == certain

        count = tile.rows // 16
        for k in range(count):
            beats.append(ResultBeat(tile.results[16 * k:16 * k + 16], k == count - 1, certain,
                                    check_user, not tile.data_open))
    return beats


def run(streams, eco=False):
    tiles, trailing_bits = StreamModel(streams, eco).run()
    return result_beats(tiles, trailing_bits), tiles
