"""Pleiku-LNU row model.

Rows are lists of BF16 bit patterns in element order, and every FP32 value
is a bit pattern. Lane k owns the row elements 8i + k (i is the lane element
index). In forward mode gmean, comoment and grad_term are None.
"""

if __package__:
    from . import fp
    from . import mask
    from . import tables
else:
    import fp
    import mask
    import tables

LANES = 8
ACCUMULATORS = 4
MODE_FORWARD = 0
MODE_BACKWARD = 1
MIN_WIDTH = 64
MAX_WIDTH = 8192


# Row configuration

def check_width(width):
    if width % MIN_WIDTH or not MIN_WIDTH <= width <= MAX_WIDTH:
        raise ValueError("width must be a multiple of 64 from 64 to 8192: %r" % width)


def derive(width, rate):
    check_width(width)
    if not 0 <= rate <= 0xFFFF:
        raise ValueError("rate must be 16 bits: %r" % rate)

    inv_width = fp.recip(fp.int_to_fp32(width))
    scale = fp.scale_power_of_two(fp.recip(fp.int_to_fp32(65536 - rate)), 16)
    return {
        "inv_width": inv_width,
        "scale": scale,
        "half_count": fp.int_to_fp32(width // 64),
        "count": fp.int_to_fp32(width // 32),
        "merge_half": [fp.int_to_fp32(width // divisor) for divisor in (16, 8, 4)],
    }


# Welford update and equal-count merge

def empty_state(gradient=False):
    state = {"count": 0, "mean": 0, "m2": 0}
    if gradient:
        state["gmean"] = 0
        state["comoment"] = 0
    return state


def welford_update(state, h, g=None):
    """Add one element to an accumulator state in place."""
    state["count"] += 1
    n = state["count"]
    mean = state["mean"]

    # Update the mean in product form, then M2 from old and new mean
    new_mean = fp.fadd(fp.fmul(mean, tables.KEEP[n]), fp.fmul(h, tables.INV[n]))
    state["m2"] = fp.fadd(state["m2"], fp.fmul(fp.fsub(h, mean), fp.fsub(h, new_mean)))
    state["mean"] = new_mean

    # Update the gradient mean and co-moment
    if g is not None:
        gmean = state["gmean"]
        state["gmean"] = fp.fadd(fp.fmul(gmean, tables.KEEP[n]), fp.fmul(g, tables.INV[n]))
        state["comoment"] = fp.fadd(state["comoment"], fp.fmul(fp.fsub(g, gmean), fp.fsub(h, new_mean)))
    return state


def merge(a, b, half):
    """Merge two states of equal count n, with half = n/2 as FP32."""
    dm = fp.fsub(b["mean"], a["mean"])
    merged = {
        "count": a["count"] + b["count"],
        "mean": fp.fmul(fp.fadd(a["mean"], b["mean"]), fp.FP32_HALF),
        "m2": fp.fadd(fp.fadd(a["m2"], b["m2"]), fp.fmul(fp.fmul(dm, dm), half)),
    }
    if "gmean" in a:
        dg = fp.fsub(b["gmean"], a["gmean"])
        merged["gmean"] = fp.fmul(fp.fadd(a["gmean"], b["gmean"]), fp.FP32_HALF)
        merged["comoment"] = fp.fadd(fp.fadd(a["comoment"], b["comoment"]), fp.fmul(fp.fmul(dg, dm), half))
    return merged


def welford_lane(h_values, g_values=None):
    """One lane's statistics as (four accumulator states, merged lane state)."""
    lane_width = len(h_values)
    check_width(lane_width * LANES)
    gradient = g_values is not None
    accumulators = [empty_state(gradient) for _ in range(ACCUMULATORS)]

    # Send element i to accumulator i mod 4
    for index, h in enumerate(h_values):
        g = g_values[index] if gradient else None
        welford_update(accumulators[index % ACCUMULATORS], h, g)

    # Merge pairs with n = W/32, then the halves with n = W/16
    half_count = fp.int_to_fp32(lane_width // 8)
    count = fp.int_to_fp32(lane_width // 4)
    low = merge(accumulators[0], accumulators[1], half_count)
    high = merge(accumulators[2], accumulators[3], half_count)
    return accumulators, merge(low, high, count)


def reduce_lanes(lane_stats, merge_half):
    """Merge the eight lane states pairwise and return every level."""
    levels = [list(lane_stats)]
    for half in merge_half:
        states = levels[-1]
        levels.append([merge(states[index], states[index + 1], half) for index in range(0, len(states), 2)])
    return levels


def row_constants(row_state, inv_width, epsilon):
    """var, rstd and, with gradient statistics, grad_term of a reduced row."""
    var = fp.fmul(row_state["m2"], inv_width)
    rstd = fp.rsqrt(fp.fadd(var, epsilon))
    grad_term = None
    if "comoment" in row_state:
        grad_term = fp.fmul(fp.fmul(row_state["comoment"], inv_width), rstd)
    return {"var": var, "rstd": rstd, "grad_term": grad_term}


# Element equations, FP32 in and out

def dropout_add(x, r, keep, scale):
    return fp.fadd(fp.fmul(x, scale), r) if keep else r


def normalize(h, mean, rstd, gamma, beta):
    return fp.fadd(fp.fmul(fp.fmul(fp.fsub(h, mean), rstd), gamma), beta)


def gradient(h, g, gr, keep, mean, rstd, gmean, grad_term, scale):
    """Return (dh, dx) of one element."""
    xhat = fp.fmul(fp.fsub(h, mean), rstd)
    w = fp.fsub(fp.fsub(g, gmean), fp.fmul(xhat, grad_term))
    dh = fp.fadd(fp.fmul(rstd, w), gr)
    dx = fp.fmul(dh, scale) if keep else 0
    return dh, dx


# Row passes

def _check_row(config, mode, token, *rows):
    if config["mode"] != mode:
        raise ValueError("config mode %r does not match this pass" % config["mode"])
    width = config["width"]
    check_width(width)
    for values in rows:
        if len(values) != width:
            raise ValueError("row holds %d elements, width is %d" % (len(values), width))
    if not 0 <= token <= 0xFFFFFFFF:
        raise ValueError("token must be 32 bits: %r" % token)


def _row_statistics(config, derived, h, g=None):
    result = {"lane_accumulators": [], "lane_stats": []}

    # Run the eight lanes
    for lane in range(LANES):
        lane_g = g[lane::LANES] if g is not None else None
        accumulators, merged = welford_lane(h[lane::LANES], lane_g)
        result["lane_accumulators"].append(accumulators)
        result["lane_stats"].append(merged)

    # Reduce at the top
    levels = reduce_lanes(result["lane_stats"], derived["merge_half"])
    row = levels[-1][0]
    result["reduction"] = levels
    result.update(row_constants(row, derived["inv_width"], config["epsilon"]))
    result.update(mean=row["mean"], m2=row["m2"], gmean=row.get("gmean"), comoment=row.get("comoment"))
    result.update(inv_width=derived["inv_width"], scale=derived["scale"])
    return result


def forward_row(config, token, x, r, gamma, beta):
    _check_row(config, MODE_FORWARD, token, x, r, gamma, beta)
    width = config["width"]
    derived = derive(width, config["rate"])
    keep = mask.keep_row(config["seed"], config["step"], token, width, config["rate"])

    # Drop out and add the residual
    h = []
    for element in range(width):
        x_value = fp.bf16_to_fp32(x[element])
        r_value = fp.bf16_to_fp32(r[element])
        h.append(dropout_add(x_value, r_value, keep[element], derived["scale"]))
    result = _row_statistics(config, derived, h)

    # Normalize
    y = []
    for element in range(width):
        gamma_value = fp.bf16_to_fp32(gamma[element])
        beta_value = fp.bf16_to_fp32(beta[element])
        y.append(normalize(h[element], result["mean"], result["rstd"], gamma_value, beta_value))

    norm = [fp.fp32_to_bf16(value) for value in y]
    res = [fp.fp32_to_bf16(value) for value in h]
    result.update(norm=norm, res=res, keep=keep, h=h, y=y)
    return result


def backward_row(config, token, dy, gr, h, gamma):
    _check_row(config, MODE_BACKWARD, token, dy, gr, h, gamma)
    width = config["width"]
    derived = derive(width, config["rate"])
    keep = mask.keep_row(config["seed"], config["step"], token, width, config["rate"])

    # Scale the output gradient by gamma
    h_values = [fp.bf16_to_fp32(value) for value in h]
    g = [fp.fmul(fp.bf16_to_fp32(dy[element]), fp.bf16_to_fp32(gamma[element])) for element in range(width)]
    result = _row_statistics(config, derived, h_values, g)

    # Form both gradients
    dh = []
    dx = []
    for element in range(width):
        gr_value = fp.bf16_to_fp32(gr[element])
        pair = gradient(h_values[element], g[element], gr_value, keep[element], result["mean"], result["rstd"],
                        result["gmean"], result["grad_term"], derived["scale"])
        dh.append(pair[0])
        dx.append(pair[1])

    norm = [fp.fp32_to_bf16(value) for value in dx]
    res = [fp.fp32_to_bf16(value) for value in dh]
    result.update(norm=norm, res=res, keep=keep, h=h_values, g=g, dh=dh, dx=dx)
    return result
