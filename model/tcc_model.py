import math

import numpy as np

PARTITIONS = 4
LANES = 2
HEADER_MAGIC = 0x7CC1
PAYLOAD_WORDS = 384


def signed(value, bits):
    value = np.asarray(value).astype(np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def wrap(value, bits):
    return signed(value, bits)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def axis_signed(x):
    return x if x < 16 else x - 32


def index_of(u, v):
    return 32 * (v % 32) + (u % 32)


def output_index(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    u = ((a & 31) - (b & 31)) & 31
    v = ((a >> 5) - (b >> 5)) & 31
    return 32 * v + u


def bitrev5(i):
    return int(f"{i:05b}"[::-1], 2)


BITREV = np.array([bitrev5(i) for i in range(32)])


def twiddle(t):
    angle = 2 * math.pi * t / 32
    return round(16384 * math.cos(angle)), round(16384 * math.sin(angle))


# term encoding

def pack_term(a, b, tr, ti, last):
    return ((int(a) & 0x3FF)
            | (int(b) & 0x3FF) << 10
            | (int(tr) & 0xFFFF) << 20
            | (int(ti) & 0xFFFF) << 36
            | (int(last) & 1) << 52)


def signed_int(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_term(word):
    a = word & 0x3FF
    b = (word >> 10) & 0x3FF
    tr = signed_int(word >> 20, 16)
    ti = signed_int(word >> 36, 16)
    last = (word >> 52) & 1
    return a, b, tr, ti, last


def unpack_terms(words):
    words = np.array(words, dtype=np.uint64)
    a = (words & 0x3FF).astype(np.int64)
    b = ((words >> 10) & 0x3FF).astype(np.int64)
    tr = signed((words >> 20) & 0xFFFF, 16)
    ti = signed((words >> 36) & 0xFFFF, 16)
    last = ((words >> 52) & 1).astype(np.int64)
    return a, b, tr, ti, last


def term_data_values(partitions, words):
    """partitions[p][lane] is a list of packed 64-bit terms; returns the TERM_DATA stream."""
    values = []
    for p in range(PARTITIONS):
        for w in range(words):
            low = partitions[p][0][w]
            high = partitions[p][1][w]
            word = low | high << 64
            for q in range(4):
                values.append((word >> (32 * q)) & 0xFFFFFFFF)
    return values


# spectrum and frames

def pack_coefficient(re, im):
    return (int(im) & 0xFFF) << 12 | (int(re) & 0xFFF)


def frame_words(spectrum_re, spectrum_im, tag):
    stream = 0
    for k in range(1024):
        stream |= pack_coefficient(spectrum_re[k], spectrum_im[k]) << (24 * k)
    words = [HEADER_MAGIC << 48 | PAYLOAD_WORDS << 32 | (tag & 0xFFFFFFFF)]
    for i in range(PAYLOAD_WORDS):
        words.append((stream >> (64 * i)) & 0xFFFFFFFFFFFFFFFF)
    return words


def unpack_frame(words):
    header = words[0]
    if header >> 48 != HEADER_MAGIC or (header >> 32) & 0xFFFF != PAYLOAD_WORDS or len(words) != 385:
        raise ValueError("bad frame")
    stream = 0
    for i, word in enumerate(words[1:]):
        stream |= word << (64 * i)
    re = np.zeros(1024, dtype=np.int64)
    im = np.zeros(1024, dtype=np.int64)
    for k in range(1024):
        coefficient = (stream >> (24 * k)) & 0xFFFFFF
        re[k] = signed(coefficient & 0xFFF, 12)
        im[k] = signed(coefficient >> 12, 12)
    return re, im


def spectrum_word(m):
    v = m >> 4
    j = m & 15
    return v, j


def spectrum_bank(m):
    v, j = spectrum_word(m)
    return (j & 7) ^ (v & 7)


def word_of_index(k):
    return 16 * (k >> 5) + ((k & 31) >> 1)


# lane

def lane_results(terms, spectrum_re, spectrum_im, shift, words):
    """Results of one lane's packed terms: [(f, re, im, acc_re, acc_im)] in output order."""
    a, b, tr, ti, last = unpack_terms(terms[:words])
    ar, ai = spectrum_re[a], spectrum_im[a]
    br, bi = spectrum_re[b], spectrum_im[b]
    pr = ar * br + ai * bi
    pi = ai * br - ar * bi
    qr = tr * pr - ti * pi
    qi = tr * pi + ti * pr

    ends = np.nonzero(last)[0]
    if len(ends) == 0:
        return []
    starts = np.concatenate(([0], ends[:-1] + 1))
    acc_re = np.add.reduceat(qr[:ends[-1] + 1], starts)
    acc_im = np.add.reduceat(qi[:ends[-1] + 1], starts)
    f = output_index(a[ends], b[ends])
    re = saturate(acc_re >> shift, 16)
    im = saturate(acc_im >> shift, 16)
    return [(int(f[n]), int(re[n]), int(im[n]), int(acc_re[n]), int(acc_im[n])) for n in range(len(ends))]


def accumulate(results_per_lane):
    """Top accumulation modulo 2^16; returns int64 arrays re, im of 1024 signed values."""
    total_re = np.zeros(1024, dtype=np.int64)
    total_im = np.zeros(1024, dtype=np.int64)
    for results in results_per_lane:
        for f, re, im, _, _ in results:
            total_re[f] += re
            total_im[f] += im
    return wrap(total_re, 16), wrap(total_im, 16)


# inverse transform

def butterfly_pass(re, im, scaled, internal_bits):
    """32-point radix-2 DIT along the last axis of re, im (int64), bit-reversed input."""
    xr = re[..., BITREV].astype(np.int64)
    xi = im[..., BITREV].astype(np.int64)
    for s in range(1, 6):
        h = 1 << (s - 1)
        for g in range(0, 32, 2 * h):
            for i in range(h):
                p = g + i
                q = p + h
                wr, wi = twiddle(i * 16 // h)
                yr = (xr[..., q] * wr - xi[..., q] * wi + 8192) >> 14
                yi = (xr[..., q] * wi + xi[..., q] * wr + 8192) >> 14
                sum_r = xr[..., p] + yr
                sum_i = xi[..., p] + yi
                dif_r = xr[..., p] - yr
                dif_i = xi[..., p] - yi
                if scaled:
                    sum_r, sum_i, dif_r, dif_i = sum_r >> 1, sum_i >> 1, dif_r >> 1, dif_i >> 1
                xr[..., p] = wrap(sum_r, internal_bits)
                xi[..., p] = wrap(sum_i, internal_bits)
                xr[..., q] = wrap(dif_r, internal_bits)
                xi[..., q] = wrap(dif_i, internal_bits)
    return xr, xi


def in_band(v, band):
    return min(v, 32 - v) <= band


def band_rows(band):
    return np.array([in_band(v, band) for v in range(32)])


def row_pass(intensity_re, intensity_im, band):
    """Intensity arrays of 1024 (k order); returns the buffer after the row pass, shape (32 v, 32 x)."""
    re = intensity_re.reshape(32, 32).copy()
    im = intensity_im.reshape(32, 32).copy()
    rows = band_rows(band)
    xr, xi = butterfly_pass(re[rows], im[rows], True, 17)
    re[rows] = saturate(xr, 16)
    im[rows] = saturate(xi, 16)
    peak = int(max(np.abs(xr).max(initial=0), np.abs(xi).max(initial=0)))
    return re, im, peak


PIXEL_GAIN_BITS = 4


def column_pass(row_re, row_im, band, pix_shift):
    rows = band_rows(band)
    re = np.where(rows[:, None], row_re, 0).T.copy()
    im = np.where(rows[:, None], row_im, 0).T.copy()
    xr, xi = butterfly_pass(re, im, False, 22)
    pixels = np.clip((xr << PIXEL_GAIN_BITS) >> pix_shift, 0, 65535)
    return pixels.reshape(-1), xr.reshape(-1)


def render(intensity_re, intensity_im, band, pix_shift):
    row_re, row_im, _ = row_pass(intensity_re, intensity_im, band)
    pixels, column_re = column_pass(row_re, row_im, band, pix_shift)
    return pixels, row_re, row_im, column_re


def float_render(intensity_re, intensity_im, band, pix_shift):
    rows = band_rows(band)
    spectrum = (intensity_re + 1j * intensity_im).reshape(32, 32)
    spectrum = np.where(rows[:, None], spectrum, 0)
    image = np.fft.ifft2(spectrum) * 1024 / 32
    return (image.real / (1 << pix_shift)).T.reshape(-1)


def intensity_words(re, im):
    re = np.asarray(re).reshape(-1) & 0xFFFF
    im = np.asarray(im).reshape(-1) & 0xFFFF
    words = []
    for m in range(512):
        k = 2 * m
        words.append(int(re[k]) | int(im[k]) << 16 | int(re[k + 1]) << 32 | int(im[k + 1]) << 48)
    return words


def compute_tile(partitions, spectrum_re, spectrum_im, shift, words, band, pix_shift):
    lanes = [lane_results(partitions[p][l], spectrum_re, spectrum_im, shift, words)
             for p in range(PARTITIONS) for l in range(LANES)]
    total_re, total_im = accumulate(lanes)
    row_re, row_im, row_peak = row_pass(total_re, total_im, band)
    pixels, column_re = column_pass(row_re, row_im, band, pix_shift)
    return {
        "lanes": lanes,
        "intensity": (total_re, total_im),
        "row": (row_re, row_im),
        "row_peak": row_peak,
        "column_re": column_re,
        "pixels": pixels,
    }
