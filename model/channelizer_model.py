import math
import re
from pathlib import Path

BRANCHES = 32
SAMPLE_WIDTH = 12
COEF_WIDTH = 12
BIN_WIDTH = 16
DATA_BITS = 48
CODEWORD_BITS = 55
ADDRESSES = 64

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "chn_pkg.sv"


def read_taps(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+(?:int\s+)?TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS localparam in {package}")
    taps = int(match.group(1))
    if taps not in (6, 8):
        raise ValueError(f"TAPS = {taps}, the coefficient store takes 6 or 8")
    return taps


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def sat16(value):
    return max(-32768, min(32767, value))


# secded code

def _data_positions():
    return [p for p in range(1, CODEWORD_BITS) if p & (p - 1)]


DATA_POSITIONS = _data_positions()
assert len(DATA_POSITIONS) == DATA_BITS


def data_bit_to_codeword_bit(bit):
    return DATA_POSITIONS[bit] - 1


def check_bit_to_codeword_bit(k):
    return CODEWORD_BITS - 1 if k == 6 else (1 << k) - 1


def secded_encode(data):
    code = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            code |= 1 << (position - 1)
    for k in range(6):
        parity = 0
        for bit, position in enumerate(DATA_POSITIONS):
            if position & (1 << k):
                parity ^= (data >> bit) & 1
        code |= parity << ((1 << k) - 1)
    overall = bin(code).count("1") & 1
    code |= overall << (CODEWORD_BITS - 1)
    return code


def secded_extract(code):
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (code >> (position - 1)) & 1:
            data |= 1 << bit
    return data


def secded_decode(code):
    """Return (data, status) with status 'ok', 'single' or 'double'."""
    code &= (1 << CODEWORD_BITS) - 1
    syndrome = 0
    for position in range(1, CODEWORD_BITS):
        if (code >> (position - 1)) & 1:
            syndrome ^= position
    overall = bin(code).count("1") & 1
    if syndrome == 0 and overall == 0:
        return secded_extract(code), "ok"
    if overall == 1:
        if syndrome == 0:
            return secded_extract(code), "single"
        if syndrome < CODEWORD_BITS:
            return secded_extract(code ^ (1 << (syndrome - 1))), "single"
    # an even flip count, or a syndrome past the last position, is uncorrectable
    return secded_extract(code), "double"


# coefficient store layout

def coef_address(branch, half):
    return (branch << 1) | half


def words_to_coefficients(words, taps):
    """h[age][branch] from the 64 data words of the store."""
    h = [[0] * BRANCHES for _ in range(taps)]
    for branch in range(BRANCHES):
        for half in range(2):
            word = words[coef_address(branch, half)]
            for j in range(4):
                age = 4 * half + j
                if age < taps:
                    h[age][branch] = signed(word >> (12 * j), COEF_WIDTH)
    return h


def coefficients_to_words(h, taps):
    words = [0] * ADDRESSES
    for branch in range(BRANCHES):
        for half in range(2):
            word = 0
            for j in range(4):
                age = 4 * half + j
                if age < taps:
                    word |= unsigned(h[age][branch], COEF_WIDTH) << (12 * j)
            words[coef_address(branch, half)] = word
    return words


# polyphase filter

def polyphase(history, h, taps):
    """history[a][b] is the complex sample of age a (frame F - a)."""
    out = []
    for branch in range(BRANCHES):
        acc_i = 0
        acc_q = 0
        for age in range(taps):
            x_i, x_q = history[age][branch]
            acc_i += h[age][branch] * x_i
            acc_q += h[age][branch] * x_q
        out.append(((acc_i + (1 << 10)) >> 11, (acc_q + (1 << 10)) >> 11))
    return out


# fft

def _round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(e):
    angle = 2.0 * math.pi * e / BRANCHES
    return (_round_half_away(16384.0 * math.cos(angle)),
            _round_half_away(-16384.0 * math.sin(angle)))


TWIDDLES = [twiddle(e) for e in range(BRANCHES // 2)]


def bitreverse5(k):
    return int(f"{k:05b}"[::-1], 2)


def fft_stage(z, stage):
    m = 16 >> stage
    out = list(z)
    for g in range(0, BRANCHES, 2 * m):
        for n in range(m):
            a_i, a_q = z[g + n]
            c_i, c_q = z[g + n + m]
            out[g + n] = ((a_i + c_i + 1) >> 1, (a_q + c_q + 1) >> 1)
            d_i = a_i - c_i
            d_q = a_q - c_q
            w_i, w_q = TWIDDLES[n << stage]
            p_i = d_i * w_i - d_q * w_q
            p_q = d_i * w_q + d_q * w_i
            out[g + n + m] = (sat16((p_i + (1 << 14)) >> 15),
                              sat16((p_q + (1 << 14)) >> 15))
    return out


def fft32(y):
    z = list(y)
    for stage in range(5):
        z = fft_stage(z, stage)
    return [z[bitreverse5(k)] for k in range(BRANCHES)]


# frames

def channelize_port(frames, h, taps):
    """Output frame f from input frames f-taps+1 .. f, wrapping cyclically."""
    count = len(frames)
    out = []
    for f in range(count):
        history = [frames[(f - age) % count] for age in range(taps)]
        out.append(fft32(polyphase(history, h, taps)))
    return out


def channelize(ports, words, taps):
    h = words_to_coefficients(words, taps)
    return [channelize_port(frames, h, taps) for frames in ports]
