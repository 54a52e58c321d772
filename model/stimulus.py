import numpy as np

INTERPOLATION_HALF_WIDTH = 32
INTERPOLATION_BETA = 9.0


def quantise(values, bits):
    """Round a complex array to signed integers of the given width, as (count, 2) int64."""
    top = (1 << (bits - 1)) - 1
    pairs = np.stack([np.rint(values.real), np.rint(values.imag)], axis=1)
    return np.clip(pairs, -top - 1, top).astype(np.int64)


def make_reference(count, seed, bandwidth=0.5, rms=4000.0):
    """Band-limited complex Gaussian reference, 16-bit pairs. bandwidth is the two-sided
    occupied band as a fraction of the sample rate, rms is per component."""
    rng = np.random.default_rng(seed)
    white = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    spectrum = np.fft.fft(white)
    spectrum[np.abs(np.fft.fftfreq(count)) > bandwidth / 2] = 0
    shaped = np.fft.ifft(spectrum)
    shaped *= rms / np.sqrt(np.mean(np.abs(shaped) ** 2) / 2)
    return quantise(shaped, 16)


def interpolate(reference, positions):
    """Kaiser-windowed sinc interpolation of the reference at real stream positions.
    Samples outside the reference count as zero."""
    samples = np.asarray(reference, dtype=np.float64)
    signal = samples[:, 0] + 1j * samples[:, 1]
    half = INTERPOLATION_HALF_WIDTH
    padded = np.concatenate([np.zeros(half, complex), signal, np.zeros(half + 1, complex)])
    positions = np.asarray(positions, dtype=np.float64)
    result = np.zeros(len(positions), complex)
    taps = np.arange(-half + 1, half + 1)
    norm = np.i0(INTERPOLATION_BETA)
    for start in range(0, len(positions), 4096):
        chunk = positions[start:start + 4096]
        base = np.floor(chunk).astype(np.int64)
        index = base[:, None] + taps[None, :]
        offset = chunk[:, None] - index
        window = np.i0(INTERPOLATION_BETA * np.sqrt(np.clip(1 - (offset / half) ** 2, 0, None))) / norm
        weights = np.sinc(offset) * window
        inside = (index >= 0) & (index < len(signal))
        gathered = padded[np.clip(index + half, 0, len(padded) - 1)] * inside
        result[start:start + 4096] = np.sum(gathered * weights, axis=1)
    return result


def make_echo(reference, count, delay, delay_rate=0.0, doppler=0.0, doppler_rate=0.0,
              amplitude=0.1, noise=0.0, seed=0, phase=0.0):
    """Received pairs rx[k], k = 0 .. count-1, quantised to 12 bits.

    rx[k] = amplitude * ref(k - delay - delay_rate * k) * exp(2j pi (phase + doppler * k
    + doppler_rate * k^2 / 2)) + noise, with delay in samples, doppler in cycles per sample,
    doppler_rate in cycles per sample^2 and noise the rms per component in 12-bit LSB.
    A chain whose slot n takes rx[k0 + n] is aligned when it tracks stream position
    k0 + n - delay - delay_rate * (k0 + n), which step = 1 - delay_rate follows."""
    k = np.arange(count, dtype=np.float64)
    echo = interpolate(reference, k - delay - delay_rate * k)
    cycles = np.mod(phase + doppler * k + 0.5 * doppler_rate * k * k, 1.0)
    echo *= amplitude * np.exp(2j * np.pi * cycles)
    if noise > 0:
        rng = np.random.default_rng(seed)
        echo += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantise(echo, 12)
