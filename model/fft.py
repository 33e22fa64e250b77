# ----------------------------------------------------------------------------
# fft.py
# Window, 16-point FFT and bin power
# ----------------------------------------------------------------------------

from .numerics import HANN, TWIDDLE, rhe, require_signed

POINTS = 16
DATUM_BITS = 18


def bitrev4(n):
    return ((n & 1) << 3) | ((n & 2) << 1) | ((n & 4) >> 1) | ((n & 8) >> 3)


def split_sample(tdata):
    real = tdata & 0xFFFF
    imaginary = (tdata >> 16) & 0xFFFF
    if real & 0x8000:
        real -= 0x10000
    if imaginary & 0x8000:
        imaginary -= 0x10000
    return real, imaginary


def join_sample(real, imaginary):
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def window(samples, hann=HANN, rounding=rhe):
    windowed = []
    for n, (real, imaginary) in enumerate(samples):
        coefficient = hann[n]
        windowed.append((rounding(real * coefficient, 14), rounding(imaginary * coefficient, 14)))
    return windowed


def butterfly(a, b, twiddle, rounding=rhe):
    product_real = b[0] * twiddle[0] - b[1] * twiddle[1]
    product_imaginary = b[0] * twiddle[1] + b[1] * twiddle[0]
    top = (rounding((a[0] << 14) + product_real, 15), rounding((a[1] << 14) + product_imaginary, 15))
    bottom = (rounding((a[0] << 14) - product_real, 15), rounding((a[1] << 14) - product_imaginary, 15))
    for value in top + bottom:
        require_signed(value, DATUM_BITS, "FFT component")
    return top, bottom


def stage_pairs(stage):
    half = 1 << (stage - 1)
    for group in range(0, POINTS, 2 * half):
        for offset in range(half):
            top = group + offset
            yield top, top + half, offset * 8 // half


def fft16(windowed, twiddles=TWIDDLE, rounding=rhe, stages=None):
    # In place over the register-file addresses, loaded in bit-reversed order
    data = [None] * POINTS
    for n, value in enumerate(windowed):
        require_signed(value[0], DATUM_BITS, "windowed component")
        require_signed(value[1], DATUM_BITS, "windowed component")
        data[bitrev4(n)] = value
    if stages is not None:
        stages.append(list(data))

    for stage in range(1, 5):
        for top, bottom, k in stage_pairs(stage):
            data[top], data[bottom] = butterfly(data[top], data[bottom], twiddles[k], rounding)
        if stages is not None:
            stages.append(list(data))

    return data


def power(value, rounding=rhe):
    return rounding(value[0] * value[0] + value[1] * value[1], 2)


def frame_spectrum(samples):
    return fft16(window(samples))
