#!/usr/bin/env python3
# ============================================================================
# nts_model.py : bit-exact reference model of the sampler
# ============================================================================
"""Bit-exact reference model of the Ashburton-NTS block.

The model follows the interface definition (Ashburton-NTS interface
definition, sections 3 to 7 and 12). Memory images are plain lists of
integers:

* ``latent``: four lists of 256 words of 32 bits, one per latent bank.
* ``weights``: one list of 256 words of 128 bits.

The main entry point is :func:`result_word`, which maps the images and a
64-bit query word to the 72-bit result word. :class:`Memories` applies fill
beats as the fill port does, and :func:`expected_stream` gives the results of
a query stream in order. :func:`query_timing` gives the edge at which the
result of a query in an idle lane is offered, with fill beats around it
(Ashburton-NTS specification, section 5.1).

Where the revisions differ, a ``revision`` argument of "base", "eco",
"eco2" or "eco3" selects the behaviour. ECO 3 behaves as ECO 2 and adds
``STATUS.QUEUE_PEAK``. :func:`fill_error` gives the beats that set
``ERROR.FILL_TARGET``, :func:`error_flags` the flags after events and clears
edge by edge, :func:`dispatch_enable` the ``ENABLE`` that the dispatcher sees
after writes to ``CONTROL``, and :func:`stall_count` the ``STALL_COUNT``
increase over a run of clk cycles. :class:`QueryQueue` steps the queue
occupancy, the peak and the credits edge by edge, :func:`port_occupancy`
works out the occupancy from the query port alone, and :func:`status_word`
packs ``STATUS`` for a revision.

Running the file as a script runs its self-test (FP16 conversion against
numpy's float16, and the MAC schedules at N = 16 and N = 8 against the
direct sums).
"""

import random
import sys

# ============================================================================
# Constants
# ============================================================================

MATERIAL_SETS = 6
TILES = 3
LATENT_BANKS = 4
BANK_WORDS = 256
WEIGHT_WORDS = 256
SET_STRIDE = 40

FINE_CELLS = 15
COARSE_CELLS = 7

INPUTS = 16
HIDDEN = 32
OUTPUTS = 4
ACCUMULATOR_BITS = 24

QUIET_NAN = 0x7E00
INVALID_RESULT_DATA = QUIET_NAN * 0x0001_0001_0001_0001

FILL_TARGET_WEIGHT = 4

ID_SIGNATURE = 0x4E5453

REVISIONS = ("base", "eco", "eco2", "eco3")

# Revisions with the zero-mask flag and the enabled-only stall count
ECO2_BEHAVIOUR = ("eco2", "eco3")

ERROR_INVALID_QUERY = 0
ERROR_QUEUE_OVERFLOW = 1
ERROR_FILL_TARGET = 2


# ============================================================================
# Bit helpers
# ============================================================================

def signed(value, bits):
    """Two's complement reading of the low ``bits`` bits of ``value``."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, width):
    """Unsigned field ``word[low + width - 1 : low]``."""
    return (word >> low) & ((1 << width) - 1)


def latent_channel(word, channel):
    """Signed 4-bit channel ``channel`` (0 to 7) of a latent word."""
    return signed(word >> (4 * channel), 4)


def weight_byte(word, byte):
    """Signed INT8 byte ``byte`` (0 to 15) of a weight word."""
    return signed(word >> (8 * byte), 8)


# ============================================================================
# Query and result words
# ============================================================================

def make_query(u, v, material, tile, tag, reserved=0):
    """Pack a 64-bit query word (section 3.1)."""
    return ((u & 0xFFFF)
            | (v & 0xFFFF) << 16
            | (material & 0xFF) << 32
            | (tile & 0xFF) << 40
            | (tag & 0xFF) << 48
            | (reserved & 0xFF) << 56)


def query_fields(query):
    """Unpack a query word into a dict of u, v, material, tile, tag, reserved."""
    return {
        "u": field(query, 0, 16),
        "v": field(query, 16, 16),
        "material": field(query, 32, 8),
        "tile": field(query, 40, 8),
        "tag": field(query, 48, 8),
        "reserved": field(query, 56, 8),
    }


def query_is_valid(query):
    """True when the query is sent to a lane (section 3.1)."""
    fields = query_fields(query)
    return (fields["material"] < MATERIAL_SETS
            and fields["tile"] < TILES
            and fields["reserved"] == 0)


def make_result(channels, tag):
    """Pack four FP16 codes and a tag into the 72-bit result word."""
    data = 0
    for channel, code in enumerate(channels):
        data |= (code & 0xFFFF) << (16 * channel)
    return data | (tag & 0xFF) << 64


def result_channels(result):
    """Split a result word into its four FP16 codes and its tag."""
    return [field(result, 16 * c, 16) for c in range(4)], field(result, 64, 8)


# ============================================================================
# Address generation
# ============================================================================

def grid_position(coordinate, cells):
    """Grid index and 8-bit fraction of a 0.16 coordinate (section 6.1)."""
    scaled = coordinate * cells
    return scaled >> 16, (scaled >> 8) & 0xFF


def latent_location(level, tile, x, y):
    """Bank and word address of grid point (x, y) of one level (section 5.1).

    ``level`` is "fine" or "coarse".
    """
    bank = 2 * (y % 2) + (x % 2)
    if level == "fine":
        address = 80 * tile + 8 * (y // 2) + (x // 2)
    else:
        address = 80 * tile + 64 + 4 * (y // 2) + (x // 2)
    return bank, address


def footprint(level, tile, u, v):
    """Corners of one level's bilinear footprint.

    Returns ``(fx, fy, corners)`` where ``corners`` maps the corner names
    "00", "10", "01" and "11" (x offset, then y offset) to (bank, address).
    The four corners always lie in four different banks.
    """
    cells = FINE_CELLS if level == "fine" else COARSE_CELLS
    x0, fx = grid_position(u, cells)
    y0, fy = grid_position(v, cells)
    corners = {}
    for dy in (0, 1):
        for dx in (0, 1):
            corners[f"{dx}{dy}"] = latent_location(level, tile, x0 + dx, y0 + dy)
    return fx, fy, corners


def gather_rows(material, tile, u, v):
    """The five latent rows that one query reads, in gather order.

    Each row is a dict from bank to word address. The order is fine level,
    parameters, first bias row, coarse level, second bias row. The
    parameter row reads two banks only.
    """
    _, _, fine = footprint("fine", tile, u, v)
    _, _, coarse = footprint("coarse", tile, u, v)
    parameter_banks = (2 * (material % 2), 2 * (material % 2) + 1)
    parameter_word = 252 + material // 2
    return [
        {bank: address for bank, address in fine.values()},
        {bank: parameter_word for bank in parameter_banks},
        {bank: 240 + 2 * material for bank in range(LATENT_BANKS)},
        {bank: address for bank, address in coarse.values()},
        {bank: 241 + 2 * material for bank in range(LATENT_BANKS)},
    ]


# ============================================================================
# Interpolation
# ============================================================================

def interpolate(l00, l10, l01, l11, fx, fy):
    """Bilinear interpolation of one channel, exact in integers (section 6.2).

    Returns the INT8 feature, the latent value times 16 rounded half up.
    """
    a0 = (256 - fx) * l00 + fx * l10
    a1 = (256 - fx) * l01 + fx * l11
    total = (256 - fy) * a0 + fy * a1
    return (total + 2048) >> 12


def features(latent, tile, u, v):
    """The 16 INT8 features of a query: fine channels 0 to 7, then coarse."""
    result = []
    for level in ("fine", "coarse"):
        fx, fy, corners = footprint(level, tile, u, v)
        words = {name: latent[bank][address]
                 for name, (bank, address) in corners.items()}
        for channel in range(8):
            result.append(interpolate(latent_channel(words["00"], channel),
                                      latent_channel(words["10"], channel),
                                      latent_channel(words["01"], channel),
                                      latent_channel(words["11"], channel),
                                      fx, fy))
    return result


# ============================================================================
# Material set constants and weights
# ============================================================================

def set_parameters(latent, material):
    """Parameters of one set from the latent banks (section 5.2).

    Returns a dict with ``hidden_bias`` (32 values), ``out_bias`` (4),
    ``hidden_shift``, ``bias_shift`` and ``out_exponent``.
    """
    hidden_bias = [0] * HIDDEN
    for bank in range(LATENT_BANKS):
        low_word = latent[bank][240 + 2 * material]
        high_word = latent[bank][241 + 2 * material]
        for j in range(4):
            hidden_bias[4 * bank + j] = signed(low_word >> (8 * j), 8)
            hidden_bias[16 + 4 * bank + j] = signed(high_word >> (8 * j), 8)

    bank = 2 * (material % 2)
    word = 252 + material // 2
    parameters = latent[bank][word] | latent[bank + 1][word] << 32
    return {
        "hidden_bias": hidden_bias,
        "out_bias": [signed(parameters >> (8 * o), 8) for o in range(OUTPUTS)],
        "hidden_shift": field(parameters, 32, 4),
        "bias_shift": field(parameters, 40, 4),
        "out_exponent": signed(parameters >> 48, 8),
    }


def pack_parameters(out_bias, hidden_shift, bias_shift, out_exponent):
    """The 64-bit parameter word P from its fields (section 5.2)."""
    word = 0
    for o, bias in enumerate(out_bias):
        word |= (bias & 0xFF) << (8 * o)
    word |= (hidden_shift & 0xF) << 32
    word |= (bias_shift & 0xF) << 40
    word |= (out_exponent & 0xFF) << 48
    return word


def layer1_weight(weights, material, neuron, feature):
    """W1 from input ``feature`` to hidden ``neuron`` (section 5.3)."""
    word = weights[SET_STRIDE * material + 16 * (neuron // 16) + feature]
    return weight_byte(word, neuron % 16)


def layer2_weight(weights, material, output, neuron):
    """W2 from hidden ``neuron`` to ``output`` (section 5.3)."""
    word = weights[SET_STRIDE * material + 32 + neuron // 4]
    return weight_byte(word, 4 * (neuron % 4) + output)


# ============================================================================
# MLP, direct form
# ============================================================================

def requantize_hidden(accumulator, hidden_shift):
    """ReLU, right shift and saturation at 127 of one hidden accumulator."""
    if accumulator < 0:
        return 0
    return min(127, accumulator >> hidden_shift)


def mlp_direct(latent, weights, material, feature_values):
    """MLP of section 6.3, written as plain sums.

    Returns ``(a, h, y)``: the 32 hidden accumulators, the 32 hidden
    activations and the 4 output accumulators.
    """
    p = set_parameters(latent, material)
    bias_shift = p["bias_shift"]
    a = []
    for n in range(HIDDEN):
        total = p["hidden_bias"][n] << bias_shift
        for k in range(INPUTS):
            total += layer1_weight(weights, material, n, k) * feature_values[k]
        a.append(total)
    h = [requantize_hidden(value, p["hidden_shift"]) for value in a]
    y = []
    for o in range(OUTPUTS):
        total = p["out_bias"][o] << bias_shift
        for n in range(HIDDEN):
            total += layer2_weight(weights, material, o, n) * h[n]
        y.append(total)
    return a, h, y


# ============================================================================
# MAC column schedule
# ============================================================================

def mac_schedule(columns):
    """MAC cycles of one query for ``columns`` = 16 or 8 MAC columns.

    Returns a list with one entry per MAC cycle (640 / columns entries), and
    each entry is a dict:

    * ``layer``: 1 or 2.
    * ``pass``: pass number within the layer.
    * ``word``: weight word offset inside the material set (0 to 39).
    * ``input``: feature index k (layer 1) or None (layer 2).
    * ``first``: True in the first cycle of a layer-1 pass, where the
      accumulator starts from the shifted hidden bias.
    * ``lanes``: one tuple per column, ``(column, byte, target)``, where
      target is ``("hidden", n)`` in layer 1 and ``("output", o, g)`` in
      layer 2, together with the hidden neuron that feeds it.

    At N = 16 layer 1 has two passes of 16 words (neurons 0 to 15, then 16
    to 31), and layer 2 one pass over words 32 to 39 with column ``4g + o``
    on byte ``4g + o``. At N = 8 each layer-1 word is read in two passes
    (bytes 0 to 7, then bytes 8 to 15), and layer 2 reads words 32 to 39
    twice, bytes 0 to 7 and then bytes 8 to 15, with column ``c`` adding
    into the same accumulator in both passes.
    """
    if columns not in (8, 16):
        raise ValueError("MAC_COLUMNS must be 8 or 16")
    cycles = []
    byte_groups = 16 // columns

    # layer 1
    for group in range(2):
        for half in range(byte_groups):
            pass_number = group * byte_groups + half
            for k in range(INPUTS):
                lanes = []
                for column in range(columns):
                    byte = half * columns + column
                    lanes.append((column, byte, ("hidden", 16 * group + byte)))
                cycles.append({"layer": 1, "pass": pass_number,
                               "word": 16 * group + k, "input": k,
                               "first": k == 0, "lanes": lanes})

    # layer 2
    for half in range(byte_groups):
        for c in range(8):
            lanes = []
            for column in range(columns):
                byte = half * columns + column
                g, o = divmod(byte, 4)
                lanes.append((column, byte, ("output", o, 4 * c + g)))
            cycles.append({"layer": 2, "pass": half, "word": 32 + c,
                           "input": None, "first": False, "lanes": lanes})
    return cycles


def wrap_accumulator(value):
    """Value of a 24-bit two's complement accumulator."""
    return signed(value, ACCUMULATOR_BITS)


def mlp_scheduled(latent, weights, material, feature_values, columns):
    """MLP evaluated cycle by cycle on ``columns`` MAC columns.

    Each column owns one 24-bit accumulator. In layer 1 the accumulator of
    a pass starts from the shifted hidden bias, and its sum is read out at
    the pass's last accumulate. In layer 2 every column starts from zero,
    and the output biases are added after the column sums are reduced.
    Returns ``(a, h, y)`` as :func:`mlp_direct` does. An accumulator that
    leaves the 24-bit range raises ``OverflowError``.
    """
    p = set_parameters(latent, material)
    bias_shift = p["bias_shift"]
    schedule = mac_schedule(columns)
    base = SET_STRIDE * material

    a = [None] * HIDDEN
    accumulators = [0] * columns
    layer2_started = False

    for index, cycle in enumerate(schedule):
        word = weights[base + cycle["word"]]
        last_of_pass = (index + 1 == len(schedule)
                        or schedule[index + 1]["pass"] != cycle["pass"]
                        or schedule[index + 1]["layer"] != cycle["layer"])

        if cycle["layer"] == 2 and not layer2_started:
            h = [requantize_hidden(value, p["hidden_shift"]) for value in a]
            accumulators = [0] * columns
            layer2_started = True

        for column, byte, target in cycle["lanes"]:
            weight = weight_byte(word, byte)
            if cycle["layer"] == 1:
                activation = feature_values[cycle["input"]]
                if cycle["first"]:
                    start = p["hidden_bias"][target[1]] << bias_shift
                else:
                    start = accumulators[column]
            else:
                activation = h[target[2]]
                start = accumulators[column]
            total = start + weight * activation
            if wrap_accumulator(total) != total:
                raise OverflowError("24-bit accumulator overflow")
            accumulators[column] = total

        if cycle["layer"] == 1 and last_of_pass:
            for column, _, target in cycle["lanes"]:
                a[target[1]] = accumulators[column]

    # reduction of the column sums, then the output biases
    y = []
    for o in range(OUTPUTS):
        total = p["out_bias"][o] << bias_shift
        for column, byte, _ in schedule[-1]["lanes"]:
            if byte % 4 == o:
                total += accumulators[column]
        y.append(total)
    return a, h, y


# ============================================================================
# Issue timing of one query in an idle lane
# ============================================================================

# Gathered rows, in gather order (specification, section 5.1)
ROW_FINE = 0
ROW_PARAMETER = 1
ROW_BIAS_LOW = 2
ROW_COARSE = 3
ROW_BIAS_HIGH = 4
ROW_NAMES = ["fine", "parameters", "first bias", "coarse", "second bias"]

# Edges counted from the edge E that samples the query at the query port
FIRST_LATENT_READ = 5
FILL_TO_SRAM = 3
CONSTANT_ROW_DELAY = 2
FEATURE_ROW_DELAY = 4
RESULT_DELAY = 9


def issue_holds(columns):
    """MAC cycle of a query mapped to the rows that its issue waits for.

    MAC cycle 0 waits for the fine level, the parameters and the first bias
    row, MAC cycle 8 of every layer-1 pass for the coarse level, and MAC
    cycle 256 / N, the first of the passes over hidden neurons 16 to 31, for
    the second bias row.
    """
    holds = {0: {ROW_FINE, ROW_PARAMETER, ROW_BIAS_LOW}}
    for count in range(512 // columns):
        if count % 16 == 8:
            holds.setdefault(count, set()).add(ROW_COARSE)
    holds.setdefault(256 // columns, set()).add(ROW_BIAS_HIGH)
    return holds


def query_timing(columns, latent_beats=(), weight_beats=()):
    """Edges of one query that enters an idle lane with fill beats around it.

    ``latent_beats`` and ``weight_beats`` are the edges, counted from E, that
    accept latent and weight fill beats whose mask selects the lane. A beat
    accepted at edge F takes its SRAM at edge F + 3, so the gather or the MLP
    of the lane skips that edge. Returns a dict with ``rows`` (read edge of
    each row in gather order), ``present`` (first MLP read edge that may use
    each row), ``issues`` (weight read edge of each MAC cycle) and ``result``
    (the edge at which the result is first offered at the result port).
    """
    latent_taken = {edge + FILL_TO_SRAM for edge in latent_beats}
    weight_taken = {edge + FILL_TO_SRAM for edge in weight_beats}

    rows = []
    edge = FIRST_LATENT_READ
    for _ in ROW_NAMES:
        while edge in latent_taken:
            edge += 1
        rows.append(edge)
        edge += 1

    present = []
    for row, read in enumerate(rows):
        latent_row = row in (ROW_FINE, ROW_COARSE)
        present.append(read + (FEATURE_ROW_DELAY if latent_row else CONSTANT_ROW_DELAY))

    holds = issue_holds(columns)
    issues = []
    edge = 0
    for count in range(640 // columns):
        edge = max([edge] + [present[row] for row in holds.get(count, ())])
        while edge in weight_taken:
            edge += 1
        issues.append(edge)
        edge += 1

    return {"rows": rows, "present": present, "issues": issues,
            "result": issues[-1] + RESULT_DELAY}


def burst_against_row(row, length, columns):
    """Latent beats that delay one gathered row by ``length`` edges.

    The burst starts so that its first beat takes the edge at which the row
    would be read without fills, and the rows before it are not moved.
    Returns the beat edges, counted from E.
    """
    start = FIRST_LATENT_READ + row - FILL_TO_SRAM
    beats = list(range(start, start + length))
    timing = query_timing(columns, beats)
    undisturbed = query_timing(columns)
    for other in range(len(ROW_NAMES)):
        moved = timing["rows"][other] - undisturbed["rows"][other]
        if moved != (length if other >= row else 0):
            raise AssertionError(f"burst moves row {other} by {moved}")
    return beats


# ============================================================================
# FP16 conversion
# ============================================================================

def fp16_from_scaled(value, exponent):
    """FP16 code of ``value * 2**exponent``, round to nearest even.

    ``value`` is an integer and ``exponent`` a signed integer. The
    arithmetic is exact: no floating point is used. Zero gives +0, a
    negative value that rounds to zero gives -0, and a magnitude that
    rounds above 65504 gives infinity of its sign.
    """
    if value == 0:
        return 0x0000
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)

    # unit in the last place: 10 fraction bits below the leading one,
    # never finer than the subnormal step 2**-24
    leading = magnitude.bit_length() - 1 + exponent
    ulp = max(leading - 10, -24)

    shift = ulp - exponent
    if shift <= 0:
        quotient = magnitude << -shift
    else:
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1

    if quotient == 0:
        return sign
    if quotient >= 2048:
        quotient >>= 1
        ulp += 1
    if quotient < 1024:
        return sign | quotient
    biased = ulp + 25
    if biased >= 31:
        return sign | 0x7C00
    return sign | biased << 10 | (quotient - 1024)


def fp16_to_float(code):
    """Python float of an FP16 code, for reports and tests."""
    sign = -1.0 if code & 0x8000 else 1.0
    biased = (code >> 10) & 0x1F
    fraction = code & 0x3FF
    if biased == 0x1F:
        return sign * float("inf") if fraction == 0 else float("nan")
    if biased == 0:
        return sign * fraction * 2.0 ** -24
    return sign * (1024 + fraction) * 2.0 ** (biased - 25)


# ============================================================================
# Whole query
# ============================================================================

def evaluate(latent, weights, query, columns=None):
    """Every intermediate value of one query, as a dict.

    Keys: ``valid``, ``fields``, ``features``, ``a``, ``h``, ``y``,
    ``exponent``, ``channels`` (FP16 codes) and ``result`` (72-bit word).
    With ``columns`` set to 8 or 16 the MLP runs on that MAC schedule,
    otherwise in its direct form.
    """
    fields = query_fields(query)
    info = {"valid": query_is_valid(query), "fields": fields}
    if not info["valid"]:
        info["channels"] = [QUIET_NAN] * OUTPUTS
        info["result"] = INVALID_RESULT_DATA | fields["tag"] << 64
        return info

    material = fields["material"]
    feature_values = features(latent, fields["tile"], fields["u"], fields["v"])
    if columns is None:
        a, h, y = mlp_direct(latent, weights, material, feature_values)
    else:
        a, h, y = mlp_scheduled(latent, weights, material, feature_values,
                                columns)
    exponent = set_parameters(latent, material)["out_exponent"]
    channels = [fp16_from_scaled(value, exponent) for value in y]
    info.update({"features": feature_values, "a": a, "h": h, "y": y,
                 "exponent": exponent, "channels": channels,
                 "result": make_result(channels, fields["tag"])})
    return info


def result_word(latent, weights, query):
    """72-bit result word of one 64-bit query word.

    ``latent`` is four lists of 256 32-bit words and ``weights`` a list of
    256 128-bit words, as seen by the lane that computes the query.
    """
    return evaluate(latent, weights, query)["result"]


def expected_stream(latent, weights, queries):
    """Result words of a query stream, in query order (section 3.4).

    Invalid queries keep their place in the stream.
    """
    return [result_word(latent, weights, query) for query in queries]


# ============================================================================
# Memories and fill beats
# ============================================================================

def make_fill_user(address, target, lane_mask=0xFF):
    """19-bit fill user field (section 4.1)."""
    return (address & 0xFF) | (target & 0x7) << 8 | (lane_mask & 0xFF) << 11


def check_revision(revision):
    """Raise ``ValueError`` for a revision name that the block does not have."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}, expected one of {REVISIONS}")


def fill_error(user, revision="base"):
    """True when an accepted beat sets ``ERROR.FILL_TARGET`` (section 7.3).

    A target of 5 to 7 sets it in every revision. A lane mask of zero sets it
    in ECO 2 and ECO 3 only (section 12). A beat with both faults sets it
    once.
    """
    check_revision(revision)
    invalid_target = field(user, 8, 3) > FILL_TARGET_WEIGHT
    empty_mask = field(user, 11, 8) == 0
    return invalid_target or (revision in ECO2_BEHAVIOUR and empty_mask)


class Memories:
    """Latent banks and weight SRAM of every lane, written by fill beats.

    ``lanes[i]`` holds ``latent`` (4 x 256 words) and ``weights`` (256
    words) of lane i. Unwritten words read 0. ``revision`` selects which
    beats set the fill target flag.
    """

    def __init__(self, lanes=8, revision="base"):
        check_revision(revision)
        self.revision = revision
        self.lanes = [{"latent": [[0] * BANK_WORDS for _ in range(LATENT_BANKS)],
                       "weights": [0] * WEIGHT_WORDS} for _ in range(lanes)]
        self.fill_count = 0
        self.fill_target_error = False

    def fill(self, user, data):
        """Apply one accepted fill beat."""
        self.fill_count += 1
        address = field(user, 0, 8)
        target = field(user, 8, 3)
        mask = field(user, 11, 8)
        if fill_error(user, self.revision):
            self.fill_target_error = True
        if target > FILL_TARGET_WEIGHT:
            return
        for index, lane in enumerate(self.lanes):
            if not mask >> index & 1:
                continue
            if target == FILL_TARGET_WEIGHT:
                lane["weights"][address] = data & ((1 << 128) - 1)
            else:
                lane["latent"][target][address] = data & 0xFFFF_FFFF

    def load(self, latent, weights, lane_mask=0xFF):
        """Fill every word of the given images into the masked lanes."""
        for beat in fill_beats(latent, weights, lane_mask):
            self.fill(*beat)

    def result_word(self, lane, query):
        """Result word of ``query`` computed by ``lane``."""
        memories = self.lanes[lane]
        return result_word(memories["latent"], memories["weights"], query)


def fill_beats(latent, weights, lane_mask=0xFF):
    """Fill beats (user, data) that write whole images, banks first."""
    beats = []
    for bank in range(LATENT_BANKS):
        for address in range(BANK_WORDS):
            beats.append((make_fill_user(address, bank, lane_mask),
                          latent[bank][address]))
    for address in range(WEIGHT_WORDS):
        beats.append((make_fill_user(address, FILL_TARGET_WEIGHT, lane_mask),
                      weights[address]))
    return beats


# ============================================================================
# Error flags and STALL_COUNT
# ============================================================================

# Edges are clk edges, numbered so that edge c starts clk cycle c. The
# axi_clk edges coincide with every second clk edge.

def clearing_edge(handshake_edge):
    """clk edge at which a write of 1 to ``ERROR`` clears its flags.

    It is the edge 1 ns after the axi_clk edge that completes the write
    handshake (section 7.3).
    """
    return handshake_edge + 1


def error_flags(sets, clears, flags=0):
    """``ERROR`` after flag events and clears, edge by edge.

    ``sets`` maps an edge to the flags that events set at it (edge E + 1 of
    each event) and ``clears`` an edge to the flags that a write of 1 clears
    at it. At one edge an event wins over a clear.
    """
    for edge in sorted(set(sets) | set(clears)):
        flags = (flags & ~clears.get(edge, 0)) | sets.get(edge, 0)
    return flags


def fill_error_sets(beats, revision="base"):
    """Flag events of accepted fill beats, for :func:`error_flags`.

    ``beats`` is a list of (E, user), E being the edge that samples the beat.
    """
    sets = {}
    for edge, user in beats:
        if fill_error(user, revision):
            sets[edge + 1] = sets.get(edge + 1, 0) | 1 << ERROR_FILL_TARGET
    return sets


def dispatch_enable(cycles, writes, enable=1):
    """``CONTROL.ENABLE`` as the dispatcher sees it in cycles 0 to ``cycles - 1``.

    ``writes`` is a list of (H, value), H being the clk edge that coincides
    with the axi_clk edge completing a write to ``CONTROL``. The dispatcher
    sees the value from cycle H + 1 on (section 12).
    """
    values = dict(writes)
    seen = []
    for cycle in range(cycles):
        if cycle - 1 in values:
            enable = values[cycle - 1] & 1
        seen.append(enable)
    return seen


def stall_count(holds, leaves, enable, revision="base"):
    """``STALL_COUNT`` increase over a run of clk cycles (section 7.2).

    ``holds``, ``leaves`` and ``enable`` give, for each cycle, whether the
    queue holds a query, whether one leaves it, and the ``ENABLE`` that the
    dispatcher sees. ECO 2 and ECO 3 leave out the cycles with ``ENABLE`` at
    0.
    """
    check_revision(revision)
    count = 0
    for held, left, enabled in zip(holds, leaves, enable, strict=True):
        if held and not left and (enabled or revision not in ECO2_BEHAVIOUR):
            count += 1
    return count


def held_queue_stalls(first, last, writes, revision="base", enable=1):
    """Stall cycles from cycle ``first`` to ``last - 1`` of a queue that holds
    queries that cannot leave, whatever ``ENABLE`` is, with ``CONTROL``
    written as :func:`dispatch_enable` takes it.
    """
    seen = dispatch_enable(last, writes, enable)[first:]
    cycles = last - first
    return stall_count([True] * cycles, [False] * cycles, seen, revision)


# ============================================================================
# Queue occupancy, peak and STATUS
# ============================================================================

QUEUE_DEPTH = 8
INITIAL_CREDITS = 8


class QueryQueue:
    """Query queue seen at its edges (sections 3.3 and 12.1).

    Cycle t starts at edge t. :meth:`cycle` takes what happens in one cycle
    and returns the state after the edge that ends it. ``occupancy`` and
    ``peak`` are the two STATUS fields, and ``credit`` is ``query_credit`` in
    the cycle that starts at that edge. Initial credits start once
    ``credits_enabled`` is set, in every cycle without a returned credit.
    """

    def __init__(self):
        self.occupancy = 0
        self.peak = 0
        self.initial_left = INITIAL_CREDITS
        self.credit = 0
        self.returned = 0

    def reset(self):
        """Core reset: the queue, the peak and the initial credits restart."""
        self.__init__()

    def can_take(self, sampled):
        """True when a query could leave in a cycle with a query sampled or not."""
        return self.occupancy > 0 or (sampled and self.occupancy < QUEUE_DEPTH)

    def cycle(self, sampled=False, take=False, credits_enabled=True):
        """One cycle: a query sampled at its starting edge, a take by the dispatcher.

        A query sampled while the queue is full is dropped. A query written into
        an empty queue and taken in the same cycle passes by the bypass, so the
        occupancy stays 0. Returns ``(occupancy, peak, credit)`` after the edge.
        """
        if take and not self.can_take(sampled):
            raise ValueError("the dispatcher takes from an empty queue")
        written = sampled and self.occupancy < QUEUE_DEPTH
        self.occupancy += int(written) - int(take)
        self.peak = max(self.peak, self.occupancy)
        self.returned = int(take)
        if take:
            self.credit = 1
        elif credits_enabled and self.initial_left > 0:
            self.initial_left -= 1
            self.credit = 1
        else:
            self.credit = 0
        return self.occupancy, self.peak, self.credit


def port_occupancy(sampled, credits, enable=None):
    """Occupancy and peak after each edge, from the query port alone.

    ``sampled[T]`` is 1 when a query is sampled at edge T and not dropped, and
    ``credits[T]`` is ``query_credit`` in the cycle that starts at edge T,
    both from the core reset on. ``enable[T]``, where given, is the
    ``ENABLE`` that the dispatcher sees in cycle T. The occupancy after edge
    T is the number of queries sampled before T less the returned credits
    high in cycles starting at T or earlier (section 12.1).

    Until a cycle without a credit follows 8 or more credits, a credit can be
    an initial or a returned one, so the function returns for each edge
    ``(occupancy_low, occupancy_high, peak_low, peak_high)``. The high bound
    counts every credit as initial while initial credits are left, and the
    low bound counts a credit as returned wherever a query could have left
    in the cycle before. After that cycle both bounds are exact.
    """
    if enable is None:
        enable = [1] * len(sampled)
    queued = 0
    returned_late = returned_early = 0
    initial_late = initial_early = 0
    settled = False
    peak_low = peak_high = 0
    states = []
    for edge, credit in enumerate(credits):
        if edge > 0:
            queued += sampled[edge - 1]
        if credit and settled:
            returned_late += 1
            returned_early += 1
        elif credit:
            if initial_late < INITIAL_CREDITS:
                initial_late += 1
            else:
                returned_late += 1
            could_leave = edge > 0 and enable[edge - 1] and queued - returned_early >= 1
            if initial_early == INITIAL_CREDITS or could_leave:
                returned_early += 1
            else:
                initial_early += 1
        elif initial_late + returned_late >= INITIAL_CREDITS:
            settled = True
            returned_early = returned_late
        low = queued - returned_early
        high = queued - returned_late
        peak_low = max(peak_low, low)
        peak_high = max(peak_high, high)
        states.append((low, high, peak_low, peak_high))
    return states


def status_word(occupancy, entries, peak, revision="base"):
    """``STATUS`` of a revision: occupancy, collector entries, and in ECO 3
    the queue peak in bits 12:9 (sections 7.2 and 12.1)."""
    check_revision(revision)
    word = (occupancy & 0xF) | (entries & 0x1F) << 4
    if revision == "eco3":
        word |= (peak & 0xF) << 9
    return word


# ============================================================================
# Image files
# ============================================================================

def read_hex(path):
    """Words of a $readmemh file, skipping comments and address marks."""
    words = []
    with open(path, encoding="ascii") as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line and not line.startswith("@"):
                words.extend(int(token, 16) for token in line.split())
    return words


def read_images(latent_path, weight_path):
    """Latent and weight images from the files that tests/gen_cases.py writes.

    The latent file holds bank 0 words 0 to 255, then banks 1 to 3.
    """
    flat = read_hex(latent_path)
    latent = [flat[BANK_WORDS * b:BANK_WORDS * (b + 1)] for b in range(LATENT_BANKS)]
    return latent, read_hex(weight_path)


# ============================================================================
# Self-test
# ============================================================================

def fp16_reference(value, exponent):
    """FP16 code from numpy's float16, for the cross-check only."""
    import numpy
    exact = numpy.float64(float(value) * 2.0 ** exponent)
    with numpy.errstate(over="ignore"):
        return int(exact.astype(numpy.float16).view(numpy.uint16))


def random_images(generator):
    """Random images with every field in range, for the self-test."""
    latent = [[generator.getrandbits(32) for _ in range(BANK_WORDS)]
              for _ in range(LATENT_BANKS)]
    weights = [generator.getrandbits(128) for _ in range(WEIGHT_WORDS)]
    return latent, weights


def self_test(count=2000, seed=1):
    """Cross-check FP16 against numpy and both MAC schedules; returns errors."""
    generator = random.Random(seed)
    errors = 0

    # FP16 against numpy, including ties, subnormals and overflow
    values = [0, 1, -1, 2047, 2049, 4095, 65504, 65519, 65520, -65520,
              (1 << 23) - 1, -(1 << 23)]
    values += [generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(count)]
    for value in values:
        for exponent in (-128, -40, -35, -30, -25, -24, -20, -14, -10, -1,
                         0, 1, 5, 127, generator.randint(-128, 127)):
            ours = fp16_from_scaled(value, exponent)
            theirs = fp16_reference(value, exponent)
            if value == 0:
                theirs = 0
            if ours != theirs:
                errors += 1
                print(f"fp16 {value} * 2^{exponent}: {ours:04x}, numpy {theirs:04x}")

    # MAC schedules against the direct sums
    for _ in range(50):
        latent, weights = random_images(generator)
        query = make_query(generator.getrandbits(16), generator.getrandbits(16),
                           generator.randrange(MATERIAL_SETS),
                           generator.randrange(TILES), 0)
        reference = evaluate(latent, weights, query)
        for columns in (16, 8):
            scheduled = evaluate(latent, weights, query, columns)
            if (scheduled["a"], scheduled["y"]) != (reference["a"], reference["y"]):
                errors += 1
                print(f"schedule N = {columns} differs for query {query:016x}")
    return errors


if __name__ == "__main__":
    failures = self_test()
    print("model self-test", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)
