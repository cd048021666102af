#!/usr/bin/env python3
# ============================================================================
# pme_model.py : bit-exact reference model of the PME engine
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Tile and formats
# ----------------------------------------------------------------------------
TILE_X = 16
TILE_Y = 16
TILE_Z = 32
TILE_MAX = (TILE_X - 1, TILE_Y - 1, TILE_Z - 1)
CELLS = TILE_X * TILE_Y * TILE_Z
BEATS = CELLS // 2

MASK32 = 0xFFFFFFFF
FORCE_MIN = -(1 << 20)
FORCE_MAX = (1 << 20) - 1


# Grids are flat lists of 16 x 16 x 32 cells, z innermost.
def cell(x, y, z):
    return (x * TILE_Y + y) * TILE_Z + z


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low=FORCE_MIN, high=FORCE_MAX):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Particle record
# ----------------------------------------------------------------------------
def pack_particle(x, y, z, word3):
    return ((word3 & MASK32) << 96) | ((z & MASK32) << 64) | ((y & MASK32) << 32) | (x & MASK32)


def unpack_particle(record):
    x = record & MASK32
    y = (record >> 32) & MASK32
    z = (record >> 64) & MASK32
    word3 = (record >> 96) & MASK32
    return x, y, z, word3


def position(cells):
    """Q8.24 position word from a float in cell units."""
    return int(round(cells * (1 << 24))) & MASK32


# ----------------------------------------------------------------------------
# TSC weights
# ----------------------------------------------------------------------------
def axis_weights(fraction):
    """(wm, w0, wp) in Q0.16 for a Q0.16 fraction."""
    wp = (fraction * fraction) >> 17
    g = 65536 - fraction
    wm = (g * g) >> 17
    w0 = 65536 - wm - wp
    return wm, w0, wp


def particle_stencil(record):
    """Base indices, clipped weights and face flags of one particle.

    Returns (base, weights, clipped, outside), base = (ix, iy, iz) and
    weights[axis] = [w(i-1), w(i), w(i+1)].
    """
    x, y, z, _ = unpack_particle(record)
    base = []
    weights = []
    for pos in (x, y, z):
        base.append((pos >> 24) & 0xFF)
        weights.append(list(axis_weights((pos >> 8) & 0xFFFF)))

    outside = any(base[a] > TILE_MAX[a] for a in range(3))
    clipped = False
    if outside:
        weights = [[0, 0, 0] for _ in range(3)]
    else:
        for a in range(3):
            if base[a] == 0:
                weights[a][0] = 0
                clipped = True
            if base[a] == TILE_MAX[a]:
                weights[a][2] = 0
                clipped = True
    return tuple(base), weights, clipped, outside


def stencil_cells(base):
    """The 27 stencil cells (dx, dy, dz, index) with addresses taken modulo the tile."""
    ix, iy, iz = base
    for dx in range(3):
        for dy in range(3):
            for dz in range(3):
                xc = (ix + dx - 1) % TILE_X
                yc = (iy + dy - 1) % TILE_Y
                zc = (iz + dz - 1) % TILE_Z
                yield dx, dy, dz, cell(xc, yc, zc)


# ----------------------------------------------------------------------------
# Deposit
# ----------------------------------------------------------------------------
def new_grid():
    return [0] * CELLS


def deposit(density, record):
    """Adds one particle's mass into the density grid (in place)."""
    base, (wx, wy, wz), _, _ = particle_stencil(record)
    mass = unpack_particle(record)[3]
    for dx, dy, dz, index in stencil_cells(base):
        wxy = (wx[dx] * wy[dy]) >> 16
        mxy = (mass * wxy) >> 16
        add = (mxy * wz[dz]) >> 16
        density[index] = (density[index] + add) & MASK32
    return density


def deposit_all(density, records):
    for record in records:
        deposit(density, record)
    return density


# ----------------------------------------------------------------------------
# Gradient
# ----------------------------------------------------------------------------
def gradient(phi, shift):
    """Per-cell (Fx, Fy, Fz), each saturated to 21 bits signed."""
    shift &= 0x1F
    force = [None] * CELLS

    def neighbour(x, y, z, axis, step):
        coords = [x, y, z]
        coords[axis] += step
        if coords[axis] < 0 or coords[axis] > TILE_MAX[axis]:
            return phi[cell(x, y, z)]
        return phi[cell(*coords)]

    for x in range(TILE_X):
        for y in range(TILE_Y):
            for z in range(TILE_Z):
                components = []
                for axis in range(3):
                    difference = neighbour(x, y, z, axis, -1) - neighbour(x, y, z, axis, 1)
                    components.append(saturate(difference >> shift))
                force[cell(x, y, z)] = tuple(components)
    return force


# ----------------------------------------------------------------------------
# Gather
# ----------------------------------------------------------------------------
def gather(force, record):
    """(fx, fy, fz, tag) of one particle, sums as signed 32-bit values."""
    base, (wx, wy, wz), _, _ = particle_stencil(record)
    tag = unpack_particle(record)[3] & 0xFFFF
    sums = [0, 0, 0]
    for dx, dy, dz, index in stencil_cells(base):
        wxy = (wx[dx] * wy[dy]) >> 16
        wcell = (wxy * wz[dz]) >> 16
        for c in range(3):
            sums[c] += (force[index][c] * wcell) >> 8
    return tuple(to_signed(s, 32) for s in sums) + (tag,)


def pack_force(result):
    fx, fy, fz, tag = result
    return (tag << 96) | ((fz & MASK32) << 64) | ((fy & MASK32) << 32) | (fx & MASK32)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def beat_cells(n):
    """The two cells of stream beat n: (x, y, 2zw) and (x, y, 2zw + 1)."""
    x = (n >> 8) & 0xF
    y = (n >> 4) & 0xF
    zw = n & 0xF
    return cell(x, y, 2 * zw), cell(x, y, 2 * zw + 1)


def grid_to_beats(grid):
    beats = []
    for n in range(BEATS):
        low, high = beat_cells(n)
        beats.append(((grid[high] & MASK32) << 32) | (grid[low] & MASK32))
    return beats


def beats_to_grid(beats, signed=False):
    grid = new_grid()
    for n, beat in enumerate(beats):
        low, high = beat_cells(n)
        grid[low] = beat & MASK32
        grid[high] = (beat >> 32) & MASK32
        if signed:
            grid[low] = to_signed(grid[low], 32)
            grid[high] = to_signed(grid[high], 32)
    return grid


# ----------------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------------
def count_particles(records):
    """(PARTICLES, CLIPPED, OUTSIDE) after the records of one phase."""
    clipped = 0
    outside = 0
    for record in records:
        _, _, is_clipped, is_outside = particle_stencil(record)
        clipped += is_clipped
        outside += is_outside
    return len(records) & MASK32, clipped & MASK32, outside & MASK32


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def self_test():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: {seen} != {wanted}")

    expect("weights f=0.25", axis_weights(0x4000), (18432, 45056, 2048))
    expect("weights f=0", axis_weights(0), (32768, 32768, 0))
    for fraction in range(0, 65536, 257):
        weights = axis_weights(fraction)
        expect("weight sum", sum(weights), 65536)
        expect("w0 below one", weights[1] < 65536, True)

    record = pack_particle(position(5.25), position(7.5), position(9.0), 0x10000)
    base, weights, clipped, outside = particle_stencil(record)
    expect("base", base, (5, 7, 9))
    expect("inside flags", (clipped, outside), (False, False))

    record = pack_particle(position(0.1), position(7.5), position(31.5), 1)
    _, weights, clipped, outside = particle_stencil(record)
    expect("low x face", weights[0][0], 0)
    expect("high z face", weights[2][2], 0)
    expect("face flags", (clipped, outside), (True, False))

    record = pack_particle(position(16.25), position(3.0), position(3.0), 1)
    _, weights, clipped, outside = particle_stencil(record)
    expect("outside weights", weights, [[0, 0, 0]] * 3)
    expect("outside flags", (clipped, outside), (False, True))

    # Mass conservation for an inside particle, within truncation
    density = deposit(new_grid(), pack_particle(position(6.3), position(8.7), position(12.9), 1 << 30))
    expect("mass kept", 0 <= (1 << 30) - sum(density) < 30 * (1 << 14), True)

    # Wrap of the density at 2^32
    density = new_grid()
    density[cell(4, 4, 4)] = MASK32
    deposit(density, pack_particle(position(4.0), position(4.0), position(4.0), 1 << 20))
    expect("density wraps", density[cell(4, 4, 4)] < (1 << 20), True)

    # Gradient of a linear ramp, inside and at the faces
    phi = [0] * CELLS
    for x in range(TILE_X):
        for y in range(TILE_Y):
            for z in range(TILE_Z):
                phi[cell(x, y, z)] = 1000 * x - 10 * y + 3 * z
    force = gradient(phi, 1)
    expect("ramp inside", force[cell(5, 5, 5)], (-1000, 10, -3))
    expect("ramp low face", force[cell(0, 0, 0)], (-500, 5, -2))
    expect("ramp high face", force[cell(15, 15, 31)], (-500, 5, -2))

    # Saturation and floor shift
    phi = [0] * CELLS
    phi[cell(4, 5, 6)] = -(1 << 31)
    phi[cell(6, 5, 6)] = (1 << 31) - 1
    expect("saturate low", gradient(phi, 0)[cell(5, 5, 6)][0], FORCE_MIN)
    phi[cell(4, 5, 6)], phi[cell(6, 5, 6)] = phi[cell(6, 5, 6)], phi[cell(4, 5, 6)]
    expect("saturate high", gradient(phi, 0)[cell(5, 5, 6)][0], FORCE_MAX)
    phi = [0] * CELLS
    phi[cell(6, 5, 6)] = 3
    expect("floor shift", gradient(phi, 1)[cell(5, 5, 6)][0], -2)

    # Gather of a uniform field returns about the field times one
    force = [(1 << 12, -(1 << 12), 7)] * CELLS
    fx, fy, fz, tag = gather(force, pack_particle(position(7.4), position(2.6), position(20.5), 0xABCD1234))
    expect("gather tag", tag, 0x1234)
    expect("gather x", abs(fx - (1 << 12) * 256) < 64 * 27, True)
    expect("gather y", abs(fy + (1 << 12) * 256) < 64 * 27, True)

    # Stream order round trip
    grid = list(range(CELLS))
    expect("stream round trip", beats_to_grid(grid_to_beats(grid)), grid)
    expect("beat 0x123", beat_cells(0x123), (cell(1, 2, 6), cell(1, 2, 7)))
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="PME reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("selftest", help="check the model against known values")

    weights_command = commands.add_parser("weights", help="TSC weights of a Q0.16 fraction")
    weights_command.add_argument("fraction", type=lambda text: int(text, 0))

    particle_command = commands.add_parser("particle", help="stencil of a 128-bit record")
    particle_command.add_argument("record", type=lambda text: int(text, 16))

    args = parser.parse_args(argv)

    if args.command == "selftest":
        failures = self_test()
        for failure in failures:
            print("FAIL", failure)
        print("selftest", "FAIL" if failures else "PASS")
        return 1 if failures else 0

    if args.command == "weights":
        wm, w0, wp = axis_weights(args.fraction & 0xFFFF)
        print(f"wm {wm} w0 {w0} wp {wp}")
        return 0

    base, weights, clipped, outside = particle_stencil(args.record)
    print(f"base {base} weights {weights} clipped {int(clipped)} outside {int(outside)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
