# ----------------------------------------------------------------------------
# detect.py
# Background, flags, cluster mask and record fields
# ----------------------------------------------------------------------------

from .numerics import LAG, RECIP, rhe

FRAMES = 8
BINS = 16

POWER_MAX = (1 << 32) - 1
LAG_MIN = -(1 << 31)
LAG_MAX = (1 << 31) - 1


def background(tile, k):
    return sorted(tile[f][k] for f in range(FRAMES))[3]


def flag_tile(tile, threshold):
    flags = [[False] * BINS for _ in range(FRAMES)]
    for k in range(BINS):
        limit = threshold * background(tile, k)
        for f in range(FRAMES):
            flags[f][k] = 16 * tile[f][k] > limit
    return flags


# ----------------------------------------------------------------------------
# Cluster rule
# ----------------------------------------------------------------------------

def flag_at(flags, f, k):
    if f < 0 or f >= FRAMES:
        return False
    return flags[f][k % BINS]


def row(flags, f, k):
    return flag_at(flags, f, k - 1) or flag_at(flags, f, k) or flag_at(flags, f, k + 1)


def column(flags, f, k):
    return flag_at(flags, f - 1, k) or flag_at(flags, f, k) or flag_at(flags, f + 1, k)


def is_pivot(flags, f, k):
    if not flags[f][k]:
        return False
    across_frames = row(flags, f - 1, k) and row(flags, f + 1, k)
    across_bins = column(flags, f, k - 1) and column(flags, f, k + 1)
    return across_frames or across_bins


def pivot_tile(flags):
    return [[is_pivot(flags, f, k) for k in range(BINS)] for f in range(FRAMES)]


def cell_mask(flags, neighbour):
    mask = [[False] * BINS for _ in range(FRAMES)]
    for f in range(FRAMES):
        for k in range(BINS):
            beside = flag_at(flags, f, k - 1) or flag_at(flags, f, k + 1)
            mask[f][k] = flags[f][k] or (neighbour and beside)
    return mask


def frame_mask(flags, enable, pivot=is_pivot):
    masked = [False] * FRAMES
    if not enable:
        return masked
    for target in range(FRAMES):
        for f in range(target - 1, target + 2):
            if f < 0 or f >= FRAMES:
                continue
            for k in range(BINS):
                if pivot(flags, f, k) and row(flags, target, k):
                    masked[target] = True
    return masked


# ----------------------------------------------------------------------------
# Accumulation and fields
# ----------------------------------------------------------------------------

def accumulate(tile, kept, lag=LAG):
    total = 0
    count = 0
    lag_real = 0
    lag_imaginary = 0
    for f in range(FRAMES):
        for k in range(BINS):
            if kept[f][k]:
                total += tile[f][k]
                count += 1
                lag_real += tile[f][k] * lag[k][0]
                lag_imaginary += tile[f][k] * lag[k][1]
    return total, lag_real, lag_imaginary, count


def clip(value, low, high):
    return min(max(value, low), high)


def moment_fields(total, lag_real, lag_imaginary, count, recip=RECIP, lag_shift=39):
    if count == 0:
        return {"power": 0, "lag_re": 0, "lag_im": 0, "power_sat": False, "lag_sat": False, "empty": True}

    power = rhe(total * recip[count], 24)
    real = rhe(lag_real * recip[count], lag_shift)
    imaginary = rhe(lag_imaginary * recip[count], lag_shift)
    fields = {
        "power": clip(power, 0, POWER_MAX),
        "lag_re": clip(real, LAG_MIN, LAG_MAX),
        "lag_im": clip(imaginary, LAG_MIN, LAG_MAX),
        "empty": False,
    }
    fields["power_sat"] = fields["power"] != power
    fields["lag_sat"] = fields["lag_re"] != real or fields["lag_im"] != imaginary
    return fields


# ----------------------------------------------------------------------------
# Cluster labelling for checks and coverage
# ----------------------------------------------------------------------------

def clusters(flags):
    seen = set()
    found = []
    for f in range(FRAMES):
        for k in range(BINS):
            if not flags[f][k] or (f, k) in seen:
                continue
            cells = []
            stack = [(f, k)]
            seen.add((f, k))
            while stack:
                cell = stack.pop()
                cells.append(cell)
                for df in (-1, 0, 1):
                    for dk in (-1, 0, 1):
                        near = (cell[0] + df, (cell[1] + dk) % BINS)
                        if near not in seen and flag_at(flags, *near):
                            seen.add(near)
                            stack.append(near)
            found.append(cells)
    return found


def fits_two_by_two(cells):
    frames = {f for f, _ in cells}
    if max(frames) - min(frames) > 1:
        return False
    bins = {k for _, k in cells}
    return any(bins <= {start, (start + 1) % BINS} for start in range(BINS))
