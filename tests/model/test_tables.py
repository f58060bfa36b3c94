"""Constant table and ROM package tests."""

import subprocess
import sys
import tempfile
import unittest
from decimal import Decimal, localcontext
from fractions import Fraction
from pathlib import Path

from support import BUILD, REPO, nearest_fp32, progress
from model import tables

GENERATOR = REPO / "model" / "tables.py"


def inverse_root(value):
    with localcontext() as context:
        context.prec = 60
        return Fraction(1 / (Decimal(value.numerator) / Decimal(value.denominator)).sqrt())


class WelfordConstants(unittest.TestCase):

    def test_inverse_and_keep(self):
        for n in range(1, 257):
            self.assertEqual(tables.INV[n], nearest_fp32(Fraction(1, n)), n)
            self.assertEqual(tables.KEEP[n], nearest_fp32(Fraction(n - 1, n)), n)
        self.assertEqual(tables.INV[1], 0x3F800000)
        self.assertEqual(tables.KEEP[1], 0)
        self.assertEqual(tables.KEEP[2], 0x3F000000)
        progress("INV and KEEP: 256 entries each")


class SeedConstants(unittest.TestCase):

    def test_reciprocal(self):
        for segment in range(16):
            start = 1 + Fraction(segment, 16)
            end = start + Fraction(1, 16)
            self.assertEqual(tables.C_R[segment], nearest_fp32(1 / start))
            self.assertEqual(tables.B_R[segment], nearest_fp32((1 / end - 1 / start) * 16))
        self.assertEqual(tables.C_R[0], 0x3F800000)

    def test_reciprocal_root(self):
        for segment in range(32):
            width = Fraction(1, 16) if segment < 16 else Fraction(1, 8)
            start = (1 if segment < 16 else 2) + (segment % 16) * width
            end = start + width
            self.assertEqual(tables.C_S[segment], nearest_fp32(inverse_root(start)), segment)
            chord = (inverse_root(end) - inverse_root(start)) / width
            self.assertEqual(tables.B_S[segment], nearest_fp32(chord), segment)
        self.assertEqual(tables.C_S[0], 0x3F800000)
        self.assertEqual(tables.C_S[16], 0x3F3504F3)
        progress("seed constants: 16 reciprocal and 32 reciprocal-root segments")


class RomPackage(unittest.TestCase):

    def run_generator(self, *arguments):
        completed = subprocess.run([sys.executable, str(GENERATOR), *arguments],
                                   capture_output=True, text=True, check=False)
        progress(completed.stdout.strip())
        return completed.returncode

    def test_committed_file_is_current(self):
        self.assertEqual(self.run_generator("--check"), 0)

    def test_check_flags_an_edited_file(self):
        BUILD.mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=BUILD) as folder:
            path = Path(folder) / "lnu_tables_pkg.sv"
            text = tables.render().replace("32'h3EAAAAAB", "32'h3EAAAAAA", 1)
            path.write_text(text)
            self.assertNotEqual(self.run_generator("--check", "--output", str(path)), 0)
            path.write_text(tables.render())
            self.assertEqual(self.run_generator("--check", "--output", str(path)), 0)

    def test_package_layout(self):
        text = tables.render()
        lines = text.splitlines()
        self.assertTrue(lines[0].startswith("// "))
        self.assertIn("model/tables.py", lines[1])
        self.assertIn("package lnu_tables_pkg;", text)
        for signature in (
            "function automatic logic [31:0] inverse_count(input logic [8:0] n);",
            "function automatic logic [31:0] keep_fraction(input logic [8:0] n);",
            "function automatic logic [31:0] recip_intercept(input logic [3:0] segment);",
            "function automatic logic [31:0] recip_slope(input logic [3:0] segment);",
            "function automatic logic [31:0] rsqrt_intercept(input logic [4:0] segment);",
            "function automatic logic [31:0] rsqrt_slope(input logic [4:0] segment);",
        ):
            self.assertIn(signature, text)
        self.assertIn("9'd256: inverse_count = 32'h3B800000;", text)
        self.assertIn("default: inverse_count = 32'h00000000;", text)


if __name__ == "__main__":
    unittest.main()
