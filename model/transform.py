import numpy as np

ALPHA = -6497
BETA = -217
GAMMA = 3616
DELTA = 1817
K = 5039
KINV = 3330

REAL_ALPHA = -1.586134342
REAL_BETA = -0.052980118
REAL_GAMMA = 0.882911076
REAL_DELTA = 0.443506852
REAL_K = 1.230174105

LEVELS = 3


def saturate(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def scale(values, constant):
    return saturate((values * constant + 2048) >> 12, 18)


def lift(values, left, right, constant):
    return saturate(values - (((left + right) * constant + 2048) >> 12), 18)


def previous(values):
    return np.concatenate((values[:, :1], values[:, :-1]), axis=1)


def following(values):
    return np.concatenate((values[:, 1:], values[:, -1:]), axis=1)


# INVERSE TRANSFORM

def inverse_lines(lines):
    """One-dimensional inverse of every row of lines (low band first); 16-bit in and out."""
    half = lines.shape[1] // 2
    low = scale(lines[:, :half], K)
    high = scale(lines[:, half:], KINV)
    low = lift(low, previous(high), high, DELTA)
    high = lift(high, low, following(low), GAMMA)
    low = lift(low, previous(high), high, BETA)
    high = lift(high, low, following(low), ALPHA)
    result = np.empty_like(lines)
    result[:, 0::2] = low
    result[:, 1::2] = high
    return saturate(result, 16)


def reconstruct(magnitude, sign, stop):
    """Sample words (4 * v, 16 bits) from sign-magnitude arrays."""
    half = (1 << (stop - 1)) if stop > 0 else 0
    value = np.where(magnitude > 0, magnitude + half, 0)
    value = np.where(sign > 0, -value, value)
    return saturate(4 * value, 16)


def inverse_transform(samples):
    samples = samples.astype(np.int64).copy()
    for level in range(LEVELS, 0, -1):
        side = 64 >> (level - 1)
        region = samples[:side, :side]
        region[:, :] = inverse_lines(region.T.copy()).T
        region[:, :] = inverse_lines(region.copy())
    return samples


def pixels(samples):
    return np.clip(((samples + 2) >> 2) + 2048, 0, 4095)


def beats(pixel_array):
    flat = pixel_array.reshape(-1).astype(np.int64)
    return [int(word) for word in (flat[0::2] | (flat[1::2] << 16))]


# FORWARD TRANSFORM (ENCODER ONLY)

def forward_lines(lines):
    low = lines[:, 0::2].copy()
    high = lines[:, 1::2].copy()
    high += REAL_ALPHA * (low + following(low))
    low += REAL_BETA * (previous(high) + high)
    high += REAL_GAMMA * (low + following(low))
    low += REAL_DELTA * (previous(high) + high)
    return np.concatenate((low / REAL_K, high * REAL_K), axis=1)


def forward_transform(pixel_array):
    samples = pixel_array.astype(np.float64) - 2048.0
    for level in range(1, LEVELS + 1):
        side = 64 >> (level - 1)
        region = samples[:side, :side]
        region[:, :] = forward_lines(region.copy())
        region[:, :] = forward_lines(region.T.copy()).T
    return samples


def quantise(samples):
    return np.clip(np.rint(samples), -8191, 8191).astype(np.int64)
