#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys

WORD_BITS = 18
ENGINE_BITS = 22
MICRO_ROTATIONS = 16
GAIN_CORRECTION = 39797
SUBCARRIERS = 12
RX_ANTENNAS = 4
LAYERS_MAX = 4


# arithmetic helpers

def rhaz(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_signed(value, bits):
    return wrap(value, bits)


# cordic engine

def cordic_op(x, y, vectoring, directions=None):
    x = wrap(x * 4, ENGINE_BITS)
    y = wrap(y * 4, ENGINE_BITS)

    if vectoring:
        if x >= 0:
            quadrant = 0
        elif y >= 0:
            quadrant = 1
        else:
            quadrant = 2
        dirs = []
    else:
        quadrant, dirs = directions

    if quadrant == 1:
        x, y = y, wrap(-x, ENGINE_BITS)
    elif quadrant == 2:
        x, y = wrap(-y, ENGINE_BITS), x

    for i in range(MICRO_ROTATIONS):
        if vectoring:
            direction = 1 if y < 0 else 0
            dirs.append(direction)
        else:
            direction = dirs[i]
        x_shift = x >> i
        y_shift = y >> i
        if direction == 0:
            x, y = x + y_shift, y - x_shift
        else:
            x, y = x - y_shift, y + x_shift
        x = wrap(x, ENGINE_BITS)
        y = wrap(y, ENGINE_BITS)

    x_out = sat(rhaz(x * GAIN_CORRECTION, 18), WORD_BITS)
    y_out = sat(rhaz(y * GAIN_CORRECTION, 18), WORD_BITS)
    return x_out, y_out, (quadrant, list(dirs))


# ingest sort

def column_norm(h, column):
    return sum(abs(h[row][column][0]) + abs(h[row][column][1]) for row in range(RX_ANTENNAS))


def sort_columns(h, layers):
    h = [[h[row][column] if column < layers else (0, 0) for column in range(LAYERS_MAX)]
         for row in range(RX_ANTENNAS)]
    keys = [((1 if column < layers else 0) << 20) | column_norm(h, column) for column in range(LAYERS_MAX)]
    perm = sorted(range(LAYERS_MAX), key=lambda column: keys[column])
    h_perm = [[h[row][perm[p]] for p in range(LAYERS_MAX)] for row in range(RX_ANTENNAS)]
    return perm, h_perm


def pack_perm(perm):
    return sum(column << (2 * p) for p, column in enumerate(perm))


# rotation array

def qr_subcarrier(h_perm, y_vectors, sigma, symbols):
    width = LAYERS_MAX + symbols
    r_re = [[0] * width for _ in range(LAYERS_MAX)]
    r_im = [[0] * width for _ in range(LAYERS_MAX)]
    for k in range(LAYERS_MAX):
        r_re[k][k] = sigma

    for i in range(RX_ANTENNAS):
        row = [h_perm[i][p] for p in range(LAYERS_MAX)] + [y_vectors[s][i] for s in range(symbols)]
        row = [(sat(re, WORD_BITS), sat(im, WORD_BITS)) for re, im in row]

        for k in range(LAYERS_MAX):
            magnitude, _, phase_dirs = cordic_op(row[k][0], row[k][1], True)
            rotated = list(row)
            for j in range(k + 1, width):
                re, im, _ = cordic_op(row[j][0], row[j][1], False, phase_dirs)
                rotated[j] = (re, im)

            diagonal, _, real_dirs = cordic_op(r_re[k][k], magnitude, True)
            r_re[k][k] = diagonal
            passed = list(rotated)
            for j in range(k + 1, width):
                r_re[k][j], h_re, _ = cordic_op(r_re[k][j], rotated[j][0], False, real_dirs)
                r_im[k][j], h_im, _ = cordic_op(r_im[k][j], rotated[j][1], False, real_dirs)
                passed[j] = (h_re, h_im)
            row = passed

    r = [[None] * LAYERS_MAX for _ in range(LAYERS_MAX)]
    for k in range(LAYERS_MAX):
        r[k][k] = r_re[k][k]
        for j in range(k + 1, LAYERS_MAX):
            r[k][j] = (r_re[k][j], r_im[k][j])
    z = [[(r_re[k][LAYERS_MAX + s], r_im[k][LAYERS_MAX + s]) for s in range(symbols)]
         for k in range(LAYERS_MAX)]
    return r, z
