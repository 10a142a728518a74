# Reference model tests

import filecmp
import os
import random
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors as gv
import vpc_model as vm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LSB = 2.0 ** -14

# Set bounds from measured worst cases with margin
RECIP_STEPS = 1.0
FACTOR_L_ERROR = 4 * LSB
FACTOR_D_ERROR = 2.0 ** -14
DELETE_ERROR = 8 * LSB
ACCURACY = 2.0 ** -11


def to_float(matrix):
    return np.array([[complex(*entry) for entry in row] for row in matrix]) / 2 ** 14


def factor_float(factor):
    lower = np.eye(vm.LINES, dtype=complex)
    for i in range(vm.LINES):
        for j in range(i):
            lower[i, j] = complex(*factor.l[i][j]) / 2 ** 14
    return lower, np.array(factor.d) / 2 ** 20


def ldl(gram):
    n = gram.shape[0]
    lower = np.eye(n, dtype=complex)
    pivots = np.zeros(n)
    for j in range(n):
        pivots[j] = (gram[j, j] - np.sum(np.abs(lower[j, :j]) ** 2 * pivots[:j])).real
        for i in range(j + 1, n):
            lower[i, j] = (gram[i, j] - np.sum(lower[i, :j] * pivots[:j] * np.conj(lower[j, :j]))) / pivots[j]
    return lower, pivots


def c1_delete(lower, pivots, k, variant="spec"):
    lower = lower.copy()
    pivots = pivots.copy()
    n = len(pivots)
    w = lower[k + 1:, k].copy()
    alpha = pivots[k]
    for j in range(k + 1, n):
        p = w[j - k - 1]
        dnew = pivots[j] + alpha * abs(p) ** 2
        beta = alpha * (p if variant == "beta" else np.conj(p)) / dnew
        alpha = alpha * pivots[j] / dnew
        pivots[j] = dnew
        for i in range(j + 1, n):
            w[i - k - 1] -= (np.conj(lower[i, j]) if variant == "z" else lower[i, j]) * p
            lower[i, j] += (np.conj(beta) if variant == "l" else beta) * w[i - k - 1]
    keep = [line for line in range(n) if line != k]
    return lower[np.ix_(keep, keep)], pivots[keep]


def random_gram(rng, n):
    matrix = rng.standard_normal((n + 2, n)) + 1j * rng.standard_normal((n + 2, n))
    return matrix.conj().T @ matrix


def random_channels(seed, magnitude, count, fixed=False):
    rng = random.Random(seed)
    return [gv.random_channel(rng, magnitude, fixed) for _ in range(count)]


def inverse_error(channel, coef, active_mask):
    lines = vm.active_lines(active_mask)
    block = to_float(channel)[np.ix_(lines, lines)]
    inverse = to_float(coef)[np.ix_(lines, lines)]
    return np.abs(block @ inverse - np.eye(len(lines))).max()


def idle_coefficients_zero(coef, active_mask):
    return all(coef[row][col] == (0, 0)
               for row in range(vm.LINES) for col in range(vm.LINES)
               if not (active_mask >> row & 1 and active_mask >> col & 1))


# Reciprocal against division

def recip_step(x):
    return 2 ** max(0, 13 - (x.bit_length() - 1))


def test_recip_against_division():
    rng = random.Random(10)
    values = gv.recip_inputs() + [rng.randrange(4096, 1 << 24) for _ in range(50000)]
    worst_steps = 0.0
    worst_relative = 0.0
    for x in values:
        if x < 4096:
            continue
        flags = vm.Flags()
        y = vm.recip(x, flags)
        exact = 2 ** 35 / x
        assert not flags.overflow
        worst_steps = max(worst_steps, abs(y - exact) / recip_step(x))
        worst_relative = max(worst_relative, abs(y - exact) / exact)
    print(f"recip: worst error {worst_steps:.3f} output steps, worst relative error {worst_relative:.3e}")
    assert worst_steps <= RECIP_STEPS


def test_recip_edges():
    for x in (0, 1, 2048):
        flags = vm.Flags()
        assert vm.recip(x, flags) == 0xFFFFFF
        assert flags.overflow
    flags = vm.Flags()
    assert vm.recip(4096, flags) == 1 << 23
    assert vm.recip(1 << 20, flags) == 1 << 15
    assert vm.recip(1 << 15, flags) == 1 << 20
    assert not flags.overflow


# Factor pass checks

@pytest.mark.parametrize("magnitude", [0.1, 0.2])
def test_factor_against_float(magnitude):
    worst_l = worst_d = 0.0
    for channel in random_channels(20, magnitude, 20):
        gram = vm.gram_from_channel(channel)
        flags = vm.Flags()
        lower, pivots = factor_float(vm.factor_group(gram, 0xFF, flags))
        exact_lower, exact_pivots = ldl(to_float(gram))
        assert not flags.overflow
        worst_l = max(worst_l, np.abs(lower - exact_lower).max())
        worst_d = max(worst_d, np.abs(pivots - exact_pivots).max())
    print(f"factor: worst L error {worst_l / LSB:.2f} LSB, worst d error {worst_d * 2 ** 20:.1f} LSB")
    assert worst_l <= FACTOR_L_ERROR
    assert worst_d <= FACTOR_D_ERROR


def test_factor_idle_pattern():
    channel = random_channels(21, 0.1, 1)[0]
    factor = vm.factor_group(vm.gram_from_channel(channel), 0x5B)
    assert factor.mask() == 0x5B
    for line in vm.active_lines(0xA4):
        assert factor.r[line] == 0
        assert all(factor.l[line][other] == (0, 0) and factor.l[other][line] == (0, 0)
                   for other in range(vm.LINES))


@pytest.mark.parametrize("kind", ["singular", "indefinite"])
def test_pivot_error(kind):
    channel = random_channels(22, 0.1, 1)[0]
    if kind == "singular":
        for row in range(vm.LINES):
            channel[row][5] = channel[row][3]
        gram = vm.gram_from_channel(channel)
    else:
        gram = vm.gram_from_channel(channel)
        gram[6][6] = (gram[6][6][0] // 2, 0)
        gram[6][2] = (30000, 0)
    with pytest.raises(vm.PivotError):
        vm.factor_group(gram, 0xFF)
    block = vm.Block()
    block.factor_pass([vm.gram_from_channel(random_channels(23, 0.1, 1)[0]), gram], 0xFF, 0, 2)
    assert block.error == vm.ERROR_PIVOT | vm.ERROR_ABORTED
    assert block.group_done == 1 and not block.factor_valid


# Line deletion checks

def test_c1_recurrence_in_float():
    rng = np.random.default_rng(30)
    for _ in range(20):
        gram = random_gram(rng, vm.LINES)
        lower, pivots = ldl(gram)
        assert np.abs(lower @ np.diag(pivots) @ lower.conj().T - gram).max() < 1e-9
        for k in range(vm.LINES - 1):
            keep = [line for line in range(vm.LINES) if line != k]
            reduced = gram[np.ix_(keep, keep)]
            new_lower, new_pivots = c1_delete(lower, pivots, k)
            assert np.abs(new_lower @ np.diag(new_pivots) @ new_lower.conj().T - reduced).max() < 1e-9
            assert np.abs(np.triu(new_lower, 1)).max() == 0

            # Check that every other conjugate placement fails
            for variant in ("beta", "z", "l"):
                wrong_lower, wrong_pivots = c1_delete(lower, pivots, k, variant)
                if k < vm.LINES - 2:
                    product = wrong_lower @ np.diag(wrong_pivots) @ wrong_lower.conj().T
                    assert np.abs(product - reduced).max() > 1e-3, variant


@pytest.mark.parametrize("magnitude", [0.1, 0.2])
def test_deletion_against_float(magnitude):
    worst = 0.0
    for channel in random_channels(31, magnitude, 6):
        gram = vm.gram_from_channel(channel)
        gram_float = to_float(gram)
        factor = vm.factor_group(gram, 0xFF)
        for leave_mask in range(255):
            flags = vm.Flags()
            reduced = vm.delete_lines(factor, leave_mask, flags)
            assert not flags.overflow
            lines = vm.active_lines(0xFF & ~leave_mask)
            assert reduced.mask() == 0xFF & ~leave_mask
            lower, pivots = factor_float(reduced)
            lower = lower[np.ix_(lines, lines)]
            product = lower @ np.diag(pivots[lines]) @ lower.conj().T
            worst = max(worst, np.abs(product - gram_float[np.ix_(lines, lines)]).max())
    print(f"deletion: worst |L D L^H - G_a| {worst / LSB:.2f} LSB")
    assert worst <= DELETE_ERROR


def test_deletion_bit_exact_against_steps():
    channel = random_channels(32, 0.1, 1)[0]
    factor = vm.factor_group(vm.gram_from_channel(channel), 0xFF)
    once = vm.delete_lines(factor, 0x14)
    twice = vm.delete_lines(vm.delete_lines(factor, 0x10), 0x04)
    assert once == twice


# Solve accuracy checks

@pytest.mark.parametrize("magnitude, fixed", [(0.1, False), (0.2, False), (0.2, True)])
def test_every_leave_mask(magnitude, fixed):
    worst = 0.0
    for channel in random_channels(40, magnitude, 4, fixed):
        factor = vm.factor_group(vm.gram_from_channel(channel), 0xFF)
        for leave_mask in range(255):
            flags = vm.Flags()
            coef = vm.solve_group(vm.delete_lines(factor, leave_mask, flags), channel, flags)
            assert not flags.overflow
            active_mask = 0xFF & ~leave_mask
            assert idle_coefficients_zero(coef, active_mask)
            worst = max(worst, inverse_error(channel, coef, active_mask))
    print(f"masks at crosstalk {magnitude}, fixed {fixed}: worst |C_AA P_AA - I| {worst:.3e} ({worst / LSB:.2f} LSB)")
    assert worst <= ACCURACY


@pytest.mark.parametrize("active_mask, leave_masks", [
    (0xFF, [0x10, 0x04]),
    (0xFF, [0x04, 0x10]),
    (0xFF, [0x01, 0x80, 0x22]),
    (0xFF, [0x0F, 0x30]),
    (0x7F, [0x00]),
    (0x7F, [0x00, 0x08]),
    (0xDB, [0x41, 0x00]),
])
def test_chained_updates(active_mask, leave_masks):
    channels = random_channels(41, 0.2, 4)
    grams = [vm.gram_from_channel(channel) for channel in channels]
    worst = 0.0
    for channel, gram in zip(channels, grams):
        factor = vm.factor_group(gram, active_mask)
        for leave_mask in leave_masks:
            factor = vm.delete_lines(factor, leave_mask)
            active_mask_now = factor.mask()
            coef = vm.solve_group(factor, channel)
            assert idle_coefficients_zero(coef, active_mask_now)
            worst = max(worst, inverse_error(channel, coef, active_mask_now))
    assert worst <= ACCURACY


def test_directed_case():
    channel = gv.directed_channel()
    factor = vm.delete_lines(vm.factor_group(vm.gram_from_channel(channel), 0xFF), 0x04)
    coef = to_float(vm.solve_group(factor, channel))
    lines = vm.active_lines(0xFB)
    assert np.abs(coef[np.ix_(lines, lines)] - np.eye(7)).max() <= 2 * LSB

    # Check that the uncorrected solve differs
    columns = to_float(channel)[:, lines]
    pseudo = np.linalg.pinv(columns)
    assert abs(pseudo[0, 0] - 1.09 / 1.18) < 1e-3
    assert abs(pseudo[0, 2] - 0.3 / 1.18) < 1e-3


# Masks and refusals

def test_masks_and_refusals():
    channels = random_channels(50, 0.1, 4)
    grams = [vm.gram_from_channel(channel) for channel in channels]
    block = vm.Block()
    assert block.update_pass(channels, 0x01, 0, 4) is None
    assert block.error == vm.ERROR_REFUSED_INVALID
    assert block.factor_pass(grams, 0x00, 0, 4) is None
    assert block.factor_pass(grams, 0xFF, 254, 4) is None
    assert block.error == vm.ERROR_REFUSED_INVALID | vm.ERROR_REFUSED_MASK

    block = vm.Block()
    block.factor_pass(grams, 0x7F, 0, 4)
    assert block.factor_valid and block.factor_mask == 0x7F
    assert block.update_pass(channels, 0x80, 0, 4) is None
    assert block.update_pass(channels, 0x7F, 0, 4) is None
    assert block.error == vm.ERROR_REFUSED_MASK
    assert len(block.update_pass(channels, 0x01, 0, 4)) == 4
    assert block.factor_mask == 0x7E and not block.factor_valid


def fill_grams():
    return [vm.gram_from_channel(gv.identity_channel())] * 256


def refused_invalid(block, channels, leave_mask, first, count):
    block.error = 0
    return block.update_pass(channels, leave_mask, first, count) is None and block.error == vm.ERROR_REFUSED_INVALID


def test_update_refused_outside_the_stored_range_of_factor_mask():
    channels = random_channels(52, 0.1, 4)
    grams = [vm.gram_from_channel(channel) for channel in channels]

    # Check sequence A: two halves factored with different masks
    for first in (0, 100, 252):
        block = vm.Block()
        block.factor_pass(grams[:2], 0xFF, first, 2)
        block.factor_pass(grams[2:], 0xFE, first + 2, 2)
        assert block.factor_valid and block.factor_mask == 0xFE
        assert refused_invalid(block, channels, 0x00, first, 4)
        assert len(block.update_pass(channels[2:], 0x00, first + 2, 2)) == 2

    # Check sequence B: a shorter update, then half of its groups factored with the mask that it left
    for first in (0, 100, 252):
        block = vm.Block()
        block.factor_pass(grams, 0xFF, first, 4)
        assert len(block.update_pass(channels[:2], 0x01, first, 2)) == 2
        assert not block.factor_valid and block.factor_mask == 0xFE
        block.factor_pass(grams[:2], 0xFE, first, 2)
        assert block.factor_valid and block.factor_mask == 0xFE
        assert refused_invalid(block, channels, 0x00, first, 4)
        assert len(block.update_pass(channels[:2], 0x00, first, 2)) == 2


def test_refresh_inside_the_stored_range_keeps_it():
    channels = random_channels(53, 0.1, 4)
    grams = [vm.gram_from_channel(channel) for channel in channels]
    block = vm.Block()
    block.factor_pass(fill_grams(), 0xFF, 0, 256)
    block.factor_pass(grams, 0xFF, 10, 4)
    assert block.factor_valid and block.factor_mask == 0xFF
    assert len(block.update_pass(channels, 0x00, 10, 4)) == 4

    # Check that the refresh kept every group, and that it survives an update over every group
    block = vm.Block()
    block.factor_pass(fill_grams(), 0xFF, 0, 256)
    block.update_pass([gv.identity_channel()] * 256, 0x01, 0, 256)
    block.factor_pass(grams, 0xFE, 10, 4)
    assert block.factor_valid and block.factor_mask == 0xFE
    assert len(block.update_pass([gv.identity_channel()] * 20, 0x00, 0, 20)) == 20


def test_update_refused_outside_the_stored_range():
    channels = random_channels(54, 0.1, 8)
    grams = [vm.gram_from_channel(channel) for channel in channels]
    block = vm.Block()
    block.factor_pass(grams[:4], 0xFF, 10, 4)
    assert refused_invalid(block, channels, 0x00, 8, 4)
    assert refused_invalid(block, channels, 0x00, 12, 4)
    assert refused_invalid(block, channels, 0x00, 0, 256)

    # Check that a bad range stays a mask refusal, and that a clear factor valid comes first
    block.error = 0
    assert block.update_pass(channels, 0x00, 250, 8) is None and block.error == vm.ERROR_REFUSED_MASK
    assert len(block.update_pass(channels[:4], 0x00, 10, 4)) == 4
    assert refused_invalid(block, channels, 0x00, 10, 4)

    # Check that a factor pass over other groups with the same mask moves the range
    block.factor_pass(grams, 0xFF, 20, 8)
    block.factor_pass(grams[:4], 0xFF, 16, 4)
    assert refused_invalid(block, channels, 0x00, 20, 4)
    assert len(block.update_pass(channels[:4], 0x00, 16, 4)) == 4


def test_update_pass_over_every_group_keeps_factor_valid():
    channels = random_channels(51, 0.1, 256)
    block = vm.Block()
    block.factor_pass([vm.gram_from_channel(channel) for channel in channels], 0xFF, 0, 256)
    block.update_pass(channels, 0x10, 0, 256)
    assert block.factor_valid and block.factor_mask == 0xEF


# Store and stream layout

def test_store_round_trip():
    rng = random.Random(60)
    for _ in range(200):
        factor = vm.Factor()
        for i in range(vm.LINES):
            for j in range(i):
                factor.l[i][j] = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        factor.d = [rng.randrange(1 << 24) for _ in range(vm.LINES)]
        factor.r = [rng.randrange(1 << 24) for _ in range(vm.LINES)]
        assert vm.unpack_factor(*vm.pack_factor(factor)) == factor
        words = (rng.getrandbits(640), rng.getrandbits(640))
        assert vm.pack_factor(vm.unpack_factor(*words)) == words


def test_store_field_positions():
    factor = vm.Factor()
    factor.l[1][0] = (1, -1)
    factor.l[2][1] = (-32768, 0)
    factor.l[7][6] = (0, 2)
    factor.d[0] = 0xABCDEF
    factor.r[7] = 0x123456
    word0, word1 = vm.pack_factor(factor)
    bits = word0 | word1 << 640
    assert bits & 0xFFFFFFFF == 0xFFFF0001
    assert bits >> (32 * 7) & 0xFFFFFFFF == 0x00008000
    assert bits >> (32 * 27) & 0xFFFFFFFF == 0x00020000
    assert bits >> 896 & 0xFFFFFF == 0xABCDEF
    assert bits >> 1256 == 0x123456
    assert [vm.entry_index(i, j) for i, j in ((1, 0), (7, 0), (2, 1), (7, 6))] == [0, 6, 7, 27]


def test_stream_layout():
    rng = random.Random(61)
    matrix = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(8)] for _ in range(8)]
    beats = vm.pack_matrix(matrix)
    assert vm.unpack_matrix(beats) == matrix
    matrix = [[(0, 0)] * 8 for _ in range(8)]
    matrix[0][5] = (0x1234, -2)
    matrix[7][3] = (-1, 0x7FFF)
    beats = vm.pack_matrix(matrix)
    assert beats[1] == 0xFFFE1234 << 32
    assert beats[14] == 0x7FFFFFFF << 96
    assert sum(1 for beat in beats if beat) == 2


# Check committed vectors

def test_vectors_up_to_date(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_vectors.py"), str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    committed = os.path.join(ROOT, "tests", "cases")
    for folder, _, files in os.walk(tmp_path):
        for name in files:
            generated = os.path.join(folder, name)
            relative = os.path.relpath(generated, tmp_path)
            assert filecmp.cmp(generated, os.path.join(committed, relative), shallow=False), relative


# Clamp sites and the values past a failing pivot

def sites(clamps):
    return [(name, index) for _, name, index, _ in clamps]


def test_h2_clamp_site():
    channel = gv.set_entries(gv.identity_channel(), {(3, 3): 0.58, (0, 3): 1.2})
    block = vm.Block()
    block.factor_pass([vm.gram_from_channel(channel)], 0xFF, 7, 1)
    assert block.error == 0
    block.update_pass([channel], 0x01, 7, 1)
    assert block.error == vm.ERROR_OVERFLOW
    assert sites(block.flags.clamps) == [("h2", (0, 3))]
    assert block.flags.clamps[0][0] == 7 and block.flags.clamps[0][3][0] > 32767


def indefinite_gram(earlier_clamp):
    gram = gv.identity_channel()
    gv.set_entries(gram, {(3, 0): 1.5, (0, 3): 1.5, (3, 3): 0.5, (5, 0): -0.9, (0, 5): -0.9,
                          (5, 3): 0.9, (3, 5): 0.9})
    if earlier_clamp:
        gv.set_entries(gram, {(0, 0): 0.6, (2, 0): 1.5, (0, 2): 1.5})
    return gram


def test_values_past_a_failing_pivot_set_no_overflow():
    block = vm.Block()
    block.factor_pass([indefinite_gram(False)], 0xFF, 0, 1)
    assert block.error == vm.ERROR_PIVOT | vm.ERROR_ABORTED
    assert block.flags.clamps == []
    assert sites(block.flags.past_error) == [("t", (5, 3))]


def test_clamps_before_a_failing_pivot_stay_flagged():
    block = vm.Block()
    block.factor_pass([indefinite_gram(True)], 0xFF, 0, 1)
    assert block.error == vm.ERROR_PIVOT | vm.ERROR_ABORTED | vm.ERROR_OVERFLOW
    assert ("l", (2, 0)) in sites(block.flags.clamps)
    assert all(index[1] < 3 for _, index in sites(block.flags.clamps))


def test_values_past_a_failing_gamma_set_no_overflow():
    gram = gv.identity_channel()
    channel = gv.set_entries(gv.identity_channel(), {(0, 1): 1.9, (0, 2): 0.5, (1, 2): 0.5})
    block = vm.Block()
    block.factor_pass([gram], 0xFF, 0, 1)
    block.update_pass([channel], 0x01, 0, 1)
    assert block.error == vm.ERROR_PIVOT | vm.ERROR_ABORTED
    assert block.flags.clamps == []
    assert ("h", (0, 1)) in sites(block.flags.past_error)
