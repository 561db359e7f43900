# -----------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model arithmetic
# -----------------------------------------------------------------------------

import subprocess
import sys
import tempfile
import unittest
from dataclasses import replace
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import make_cases  # noqa: E402
import vre_model as vre  # noqa: E402

SPHERE = vre.Sphere(16, 16, 16, 144, 64)
TABLE = tuple((i * 15, 255 - i * 15, 128, 0 if i < 2 else 10 * i) for i in range(17))


def frame(**changes):
    settings = dict(dims=(32, 32, 32), width=8, height=4, origin=(0, 0, 0), u=(vre.ONE, 0, 0),
                    v=(0, vre.ONE, 0), step=(0, 0, 2048), threshold=4000, table=TABLE, sphere=SPHERE)
    settings.update(changes)
    return vre.Frame(**settings)


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

class Arithmetic(unittest.TestCase):

    def test_lerp(self):
        self.assertEqual(vre.lerp(10, 20, 128), 15)
        self.assertEqual(vre.lerp(20, 10, 128), 15)
        self.assertEqual(vre.lerp(0, 255, 255), 254)
        self.assertEqual(vre.lerp(255, 0, 255), 1)
        self.assertEqual(vre.lerp(100, 37, 1), 100)

    def test_lerp_shift_is_arithmetic(self):
        # -61 >> 8 is -1, where a division rounding towards zero would give 0
        self.assertEqual(vre.lerp(100, 37, 3), 99)
        values = vre.lerp(np.array([100, 20]), np.array([37, 10]), np.array([3, 128]))
        self.assertEqual(values.tolist(), [99, 15])

    def test_widen(self):
        self.assertEqual([vre.widen(x) for x in (0x00, 0x0F, 0x12, 0x80, 0xFF)],
                         [0x000, 0x0F0, 0x121, 0x808, 0xFFF])

    def test_round_out(self):
        self.assertEqual([int(vre.round_out(v)) for v in (0, 7, 8, 2039, 4087, 4094, 4095)],
                         [0, 0, 1, 127, 255, 255, 255])

    def test_classify(self):
        table = list(TABLE)
        table[3] = (10, 200, 0, 40)
        table[4] = (90, 100, 255, 41)
        self.assertEqual(vre.classify_scalar(0x37, table), (45, 156, 112, 40))
        self.assertEqual(vre.classify_scalar(0x40, table), table[4])
        self.assertEqual(vre.classify(np.array([0x37]), table).tolist(), [[45, 156, 112, 40]])

    def test_trilinear_order(self):
        corners = [[[0, 200], [50, 255]], [[100, 0], [150, 255]]]
        self.assertEqual(vre.trilinear(corners, 128, 64, 192), 120)

    def test_composite_opaque(self):
        accum, weight = vre.composite_step((0, 0, 0, 0), (128, 0, 255, 255))
        self.assertEqual((accum, weight), ((2054, 0, 4093, 4094), 4094))
        accum, weight = vre.composite_step(accum, (128, 0, 255, 255))
        self.assertEqual((accum, weight), ((2054, 0, 4093, 4094), 0))

    def test_composite_partial(self):
        accum, weight = vre.composite_step((100, 200, 300, 1000), (0x40, 0x80, 0xC0, 0x20))
        self.assertEqual((accum, weight), ((197, 394, 592, 1388), 388))


# -----------------------------------------------------------------------------
# Ray setup
# -----------------------------------------------------------------------------

class RaySetup(unittest.TestCase):

    def test_hand_worked_ray(self):
        view = frame(origin=(-12388, 5000, 70000), u=(0, 0, 0), v=(0, 0, 0), step=(2048, 0, -1000))
        start, count = vre.ray_setup(view)
        self.assertEqual(start[0].tolist(), [1948, 5000, 63000])
        self.assertEqual(int(count[0]), 64)
        self.assertEqual(vre.ray_setup_scalar(view, 0, 0), ([1948, 5000, 63000], 64))

    def test_last_sample_on_far_face(self):
        view = frame(origin=(118783, 0, 4096), u=(0, 0, 0), v=(0, 0, 0), step=(vre.ONE, 0, 0))
        start, count = vre.ray_setup(view)
        self.assertEqual((int(count[0]), start[0].tolist()), (4, [118783, 0, 4096]))

    def test_miss_on_still_axis(self):
        view = frame(origin=(0, -1, 0), u=(0, 0, 0), v=(0, 0, 0), step=(2048, 0, 0))
        self.assertEqual(int(vre.ray_setup(view)[1][0]), 0)
        self.assertEqual(vre.ray_setup_scalar(view, 0, 0)[1], 0)

    def test_count_saturates(self):
        view = frame(dims=(256, 2, 2), origin=(0, 0, 0), u=(0, 0, 0), v=(0, 0, 0), step=(1, 0, 0))
        start, count = vre.ray_setup(view)
        self.assertEqual(int(count[0]), 4095)
        self.assertEqual(start[0].tolist(), [0, 0, 0])

    def test_against_search(self):
        # every position tested one by one against 0 <= p <= L
        view = frame(dims=(20, 9, 13), width=12, height=6, origin=(-30000, 70000, -60000),
                     u=(9000, -2500, 4100), v=(-3000, 1200, 8191), step=(1234, -777, 2048))
        limit = np.array(view.dims) * vre.ONE - 1
        start, count = vre.ray_setup(view)
        origins = vre.ray_origins(view)
        hits = 0
        for ray in range(len(count)):
            k = np.arange(4000)[:, None]
            inside = ((origins[ray] + k * np.array(view.step) >= 0)
                      & (origins[ray] + k * np.array(view.step) <= limit)).all(axis=1)
            found = np.flatnonzero(inside)
            self.assertEqual(int(count[ray]), len(found))
            if len(found):
                hits += 1
                self.assertEqual(found[-1] - found[0] + 1, len(found))
                self.assertEqual(start[ray].tolist(), (origins[ray] + found[0] * np.array(view.step)).tolist())
        self.assertGreater(hits, 10)


# -----------------------------------------------------------------------------
# Volume and DRAM layout
# -----------------------------------------------------------------------------

class Volume(unittest.TestCase):

    def test_formula(self):
        self.assertEqual(int(vre.voxel_formula(16, 16, 16, SPHERE)), 80)
        self.assertEqual(int(vre.voxel_formula(0, 1, 2, SPHERE)), 3)
        self.assertEqual(int(vre.voxel_formula(20, 16, 16, vre.Sphere(16, 16, 16, 144, 64))), 108)
        self.assertEqual(int(vre.voxel_formula(16, 16, 16, vre.Sphere(16, 16, 16, 144, 250))), 10)

    def test_pair_address(self):
        self.assertEqual(vre.pair_byte(9, 5, 6), 56)
        self.assertEqual(vre.pair_counts((100, 16, 40)), (13, 4, 10))
        self.assertEqual(vre.pair_index(12, 3, 9, (100, 16, 40)), 519)
        self.assertEqual(vre.pair_byte(99, 15, 39), 125)

    def test_dram_image(self):
        volume = vre.build_volume((10, 6, 6), SPHERE)
        image = vre.dram_image(volume)
        self.assertEqual(len(image), 2 * 2 * 2 * 128)
        pair = vre.pair_index(1, 1, 1, volume.shape)
        self.assertEqual(image[pair * 128 + vre.pair_byte(9, 5, 5)], volume[9, 5, 5])
        self.assertEqual(image[pair * 128 + vre.pair_byte(10, 5, 5)], 0xFF)
        x, y, z = np.array([9, 10, 9]), np.array([5, 5, 6]), np.array([5, 5, 5])
        self.assertEqual(vre.read_voxels(image, volume.shape, (), x, y, z).tolist(), [volume[9, 5, 5], 0, 0])
        self.assertEqual(vre.read_voxels(image, volume.shape, (pair,), x, y, z).tolist(), [0, 0, 0])

    def test_readable_volume(self):
        view = frame(dims=(20, 9, 13), error_pairs=(vre.pair_index(1, 1, 2, (20, 9, 13)),))
        seen = vre.readable_volume(view)
        self.assertEqual(seen.shape, (21, 10, 14))
        for x, y, z in ((0, 0, 0), (19, 8, 12), (20, 3, 3), (3, 9, 3), (3, 3, 13), (9, 5, 9), (7, 5, 9)):
            self.assertEqual(int(seen[x, y, z]), vre.voxel(view, x, y, z))
        self.assertEqual(int(seen[9, 5, 9]), 0)


# -----------------------------------------------------------------------------
# Region tables and empty bricks
# -----------------------------------------------------------------------------

class Regions(unittest.TestCase):

    def setUp(self):
        self.volume = np.full((20, 17, 17), 50, dtype=np.uint8)
        self.volume[16, 0, 0] = 200
        self.volume[15, 16, 16] = 3
        self.low, self.high = vre.region_tables(self.volume)

    def test_min_max_with_apron(self):
        self.assertEqual((self.low[0, 0, 0], self.high[0, 0, 0]), (3, 200))
        self.assertEqual((self.low[1, 0, 0], self.high[1, 0, 0]), (0, 200))
        self.assertEqual((self.low[0, 1, 0], self.high[0, 1, 0]), (0, 50))
        self.assertEqual((self.low[0, 1, 1], self.high[0, 1, 1]), (0, 50))
        self.assertEqual((self.low[2, 0, 0], self.high[2, 0, 0]), (0, 0))
        self.assertEqual((self.low[15, 15, 15], self.high[15, 15, 15]), (0, 0))

    def test_sram_words(self):
        low, high = vre.region_words(self.low), vre.region_words(self.high)
        self.assertEqual(len(low), 256)
        self.assertEqual(low[0], 0x03)
        self.assertEqual(high[0], 0xC8C8)
        self.assertEqual(high[1], 0x3232)
        self.assertEqual(high[16], 0x3232)

    def test_empty_rule(self):
        mask = vre.zero_mask(TABLE)
        cases = {(0, 15): True, (0, 16): True, (0, 17): False, (16, 16): True, (32, 40): False}
        for (low, high), empty in cases.items():
            self.assertEqual(vre.region_is_empty(low, high, mask), empty)
        low = np.array([0, 0, 0, 16, 32])
        high = np.array([15, 16, 17, 16, 40])
        self.assertEqual(vre.empty_regions(low, high, TABLE).tolist(), list(cases.values()))

    def test_skipping_keeps_pixels(self):
        view = make_cases.case_empty()[0]
        skipping = vre.render(view)
        full = vre.render(view, skip_empty=False)
        self.assertTrue((skipping.pixels == full.pixels).all())
        self.assertGreater(skipping.total_skipped, 0)
        self.assertEqual(full.total_composited - skipping.total_composited,
                         int((full.composited - skipping.composited).sum()))
        self.assertLess(skipping.total_composited, full.total_composited)


# -----------------------------------------------------------------------------
# Whole rays
# -----------------------------------------------------------------------------

class Rays(unittest.TestCase):

    def flat_frame(self, threshold):
        # every voxel in the sphere and one table colour, so only the weights vary
        return frame(dims=(2, 2, 2), width=4, height=2, origin=(0, 0, 0), u=(0, 8192, 0), v=(0, 0, 0),
                     step=(vre.ONE, 0, 0), threshold=threshold, table=((255, 0, 0, 128),) * 17,
                     sphere=vre.Sphere(0, 0, 0, 1 << 20, 0x40))

    def test_two_samples(self):
        result = vre.render(self.flat_frame(vre.FULL))
        self.assertEqual([int(p) for p in result.pixels], [0xC00000C0, 0, 0, 0] * 2)
        self.assertEqual(result.total_composited, 4)
        self.assertEqual(result.total_terminated, 0)

    def test_early_termination(self):
        result = vre.render(self.flat_frame(2000))
        self.assertEqual([int(p) for p in result.pixels], [0x80000080, 0, 0, 0] * 2)
        self.assertEqual(result.total_composited, 2)
        self.assertEqual(result.total_terminated, 2)

    def test_trace_matches_render(self):
        # the trace reads voxels from the formula, the renderer through the pair layout
        clean = make_cases.case_faces()[0]
        view = replace(clean, error_pairs=make_cases.pairs_on_path(clean, ((2, 1), (5, 2), (6, 3))))
        result = vre.render(view)
        self.assertTrue((result.pixels != vre.render(clean).pixels).any())
        for y in range(view.height):
            for x in range(view.width):
                trace = vre.trace_ray(view, x, y)
                ray = y * view.width + x
                self.assertEqual(trace["pixel"], int(result.pixels[ray]))
                self.assertEqual(trace["count"], int(result.count[ray]))
                composited = sum(1 for record in trace["samples"] if not record["empty"])
                self.assertEqual(composited, int(result.composited[ray]))


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

class CaseFiles(unittest.TestCase):

    def test_register_image(self):
        view = make_cases.case_empty()[1]
        words = make_cases.register_words(view)
        self.assertEqual(words[0x10 // 4], 64 | (48 << 10) | (40 << 20))
        self.assertEqual(words[0x14 // 4], 16 | (8 << 16))
        self.assertEqual(words[0x64 // 4], 0x01)
        self.assertEqual(words[0x60 // 4], 0x0030_0000)
        self.assertEqual(words[0x80 // 4 + 16] >> 24, view.table[16][3])

    def test_check_finds_changed_pixel(self):
        script = HERE / "make_cases.py"
        with tempfile.TemporaryDirectory() as folder:
            command = [sys.executable, str(script), "--only", "handshakes", "--out", folder]
            subprocess.run(command, check=True, capture_output=True)
            self.assertEqual(subprocess.run(command + ["--check"], capture_output=True).returncode, 0)
            pixels = Path(folder) / "handshakes" / "frame2.pixels.hex"
            lines = pixels.read_text().splitlines()
            lines[3] = "%08x" % (int(lines[3], 16) ^ 1)
            pixels.write_text("\n".join(lines) + "\n")
            checked = subprocess.run(command + ["--check"], capture_output=True, text=True)
            self.assertEqual(checked.returncode, 1)
            self.assertIn("frame2.pixels.hex differs", checked.stdout)


if __name__ == "__main__":
    unittest.main()
