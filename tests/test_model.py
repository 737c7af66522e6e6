# ----------------------------------------------------------------------
# test_model.py    Checks of the reference model itself
# ----------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import miu_model as m  # noqa: E402


class AddressMap(unittest.TestCase):

    def test_bijection(self):
        for mode in (m.FINE, m.COARSE):
            places = {m.location_index(m.location(sector, mode)) for sector in range(m.SECTORS)}
            self.assertEqual(len(places), m.SECTORS)

    def test_group_property(self):
        # Both modes map each 16 KB group onto the same 1,024 locations
        for group in range(4):
            sectors = range(1024 * group, 1024 * (group + 1))
            fine = {m.location_index(m.fine_location(sector)) for sector in sectors}
            coarse = {m.location_index(m.coarse_location(sector)) for sector in sectors}
            self.assertEqual(fine, coarse)
            self.assertEqual(len(fine), 1024)

    def test_fine_row_is_invertible(self):
        # For a fixed row, slice and sub-bank are a bijection of s[3:0]
        for row in range(m.ROWS):
            pairs = {m.fine_location((row << 4) | low)[:2] for low in range(16)}
            self.assertEqual(len(pairs), 16)

    def test_pitch_property(self):
        # Review R5: four rows of one beat at any power-of-two pitch fall on four slices
        for shift in range(11):
            pitch = 1 << shift
            for base in range(m.SECTORS):
                if 4 * pitch < m.SECTORS and base % (4 * pitch) >= pitch:
                    continue
                slices = {m.fine_location((base + pitch * row) % m.SECTORS)[0] for row in range(4)}
                self.assertEqual(len(slices), 4, f"pitch {pitch} base {base:#x}")

    def test_unit_stride_beats_spread(self):
        # A unit-stride beat from lane 0 touches four slices
        for base in range(0, m.SECTORS, 4):
            slices = {m.fine_location(base + lane)[0] for lane in range(4)}
            self.assertEqual(len(slices), 4)

    def test_review_r1_case_detects_early_lookup(self):
        # A write that took every sector's mode from the beat's first sector must read back wrong
        pad = m.Scratchpad()
        pad.regions[0] = m.Region(1, m.COARSE, 4, 5)
        vector = pad.block_mode()
        early = {m.location_index(m.location(sector, m.mode_of(0x3C0, vector))) for sector in range(0x400, 0x440)}
        right = {m.location_index(m.location(sector, m.mode_of(sector, vector))) for sector in range(0x400, 0x440)}
        self.assertNotEqual(early, right)


class RegionTable(unittest.TestCase):

    def test_lowest_region_wins(self):
        regions = [m.Region(1, m.COARSE, 2, 3), m.Region(1, m.FINE, 0, 15)] + [m.Region()] * 6
        self.assertEqual(m.compile_block_mode(regions, m.FINE), 0x000C)

    def test_default_and_empty_range(self):
        regions = [m.Region(1, m.FINE, 6, 5)] + [m.Region()] * 7
        self.assertEqual(m.compile_block_mode(regions, m.COARSE), 0xFFFF)

    def test_alias_flag(self):
        self.assertEqual(m.alias_flag(0x0000), 0)
        self.assertEqual(m.alias_flag(0xF0F0), 0)
        self.assertEqual(m.alias_flag(0x0010), 1)

    def test_strobe(self):
        pad = m.Scratchpad()
        pad.register_write(m.REG_REGION, 0x000F_0F03, strobe=0b0100)
        self.assertEqual(pad.register_read(m.REG_REGION)[0], 0x000F_0000)
        self.assertEqual(pad.register_write(0x014, 1), m.RESP_SLVERR)
        self.assertEqual(pad.register_read(0x200), (0, m.RESP_SLVERR))


class Descriptors(unittest.TestCase):

    def test_expander_order(self):
        descriptor = m.Descriptor(0, 3, 0xFFE, 0x10, 1, 2)
        self.assertEqual(descriptor.sectors(), [0xFFE, 0xFFF, 0x000, 0x00E, 0x00F, 0x010])
        beats = descriptor.beats()
        self.assertEqual([beat[1] for beat in beats], [0xF, 0x3])
        self.assertEqual([beat[2] for beat in beats], [0, 1])

    def test_later_sector_wins(self):
        # Review S5: sectors 0, 1, 1, 2 in one beat
        pad = m.Scratchpad()
        descriptor = m.Descriptor(1, 0, 0, 1, 1, 1)
        self.assertEqual(descriptor.sectors(), [0, 1, 1, 2])
        pad.write(descriptor, [m.pack_beat([10, 11, 12, 13])])
        beat = pad.read(m.Descriptor(0, 1, 0, 0, 0, 2))[0]
        self.assertEqual(beat.data[:3], [10, 12, 13])
        self.assertEqual(beat.mask, 0x7)

    def test_mode_change_permutes(self):
        pad = m.Scratchpad()
        words = [m.pack_beat([4 * beat + lane for lane in range(4)]) for beat in range(256)]
        pad.write(m.Descriptor(1, 0, 0, 0x100, 3, 255), words)
        pad.register_write(m.REG_CTRL, 1)
        beats = pad.read(m.Descriptor(0, 1, 0, 0x100, 3, 255))
        seen = [value for beat in beats for value in beat.data]
        self.assertEqual(sorted(seen), list(range(1024)))
        self.assertNotEqual(seen, list(range(1024)))


class Vectors(unittest.TestCase):

    def test_committed_vectors_are_current(self):
        cases = os.path.join(HERE, "cases")
        with tempfile.TemporaryDirectory() as folder:
            script = os.path.join(HERE, "gen_cases.py")
            environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
            code = ("import sys, runpy; sys.argv=['gen_cases.py']; "
                    f"import importlib.util as u; s=u.spec_from_file_location('g', {script!r}); g=u.module_from_spec(s); "
                    f"s.loader.exec_module(g); g.CASES={folder!r}; g.main()")
            subprocess.run([sys.executable, "-c", code], check=True, env=environment, capture_output=True)
            for name in sorted(os.listdir(folder)):
                with open(os.path.join(folder, name)) as fresh, open(os.path.join(cases, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)


if __name__ == "__main__":
    unittest.main()
