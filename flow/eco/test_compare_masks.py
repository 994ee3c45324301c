import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parent / "compare_masks.py"
ACTIV = (1, 0)
METAL2 = (10, 0)


def stream(path, top="block", extra=(), cell_offset=0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("inverter")
    cell.shapes(layout.layer(*ACTIV)).insert(db.Box(0, 0, 1000, 2000))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(100, 100, 300, 1900))
    lane = layout.create_cell("lane")
    for column in range(3):
        lane.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(column * 1500, 0))))
    parent = layout.create_cell(top)
    for row in range(4):
        parent.insert(db.CellInstArray(lane.cell_index(), db.Trans(db.Vector(0, row * 3000))))
    parent.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(6000 + cell_offset, 0))))
    parent.shapes(layout.layer(*METAL2)).insert(db.Box(0, 500, 8000, 700))
    for layer, box in extra:
        parent.shapes(layout.layer(*layer)).insert(box)
    layout.write(str(path))
    return path


class CompareMasks(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.old = stream(self.path / "old.gds")

    def tearDown(self):
        self.folder.cleanup()

    def compare(self, new, *allowed):
        return subprocess.run([sys.executable, str(SCRIPT), str(self.old), str(new), "--may-change", *allowed,
                               "--report", str(self.path / "report.txt")], capture_output=True, text=True,
                              timeout=60)

    def line(self, result, name):
        return next(line for line in result.stdout.splitlines() if line.startswith(name + " "))

    def test_equal_streams(self):
        result = self.compare(self.old, "Metal2")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("changed layers: none", result.stdout)
        self.assertTrue(result.stdout.splitlines()[-1].startswith("pass "))
        self.assertIn("3 layers, 0 changed", result.stdout)
        self.assertEqual((self.path / "report.txt").read_text(), result.stdout)

    def test_base_layer_fails_and_metal_is_listed(self):
        new = stream(self.path / "new.gds", extra=[(ACTIV, db.Box(20000, 0, 20500, 300)),
                                                   (METAL2, db.Box(20000, 1000, 20200, 5000))])
        result = self.compare(new, "Metal1", "Metal2")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(self.line(result, "Activ.drawing"), r"1/0 +1 +0/1 +changed, NOT ALLOWED$")
        self.assertRegex(self.line(result, "Metal2.drawing"), r"10/0 +1 +0/1 +changed, may change$")
        self.assertIn("changed layers: Activ.drawing 1/0, Metal2.drawing 10/0", result.stdout)
        self.assertIn("1 may not change: Activ.drawing 1/0", result.stdout.splitlines()[-1])

    def test_metal_only_change_passes(self):
        new = stream(self.path / "new.gds", extra=[(METAL2, db.Box(20000, 1000, 20200, 5000))])
        result = self.compare(new, "10/0")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("changed layers: Metal2.drawing 10/0", result.stdout)

    def test_moved_instance_changes_its_layers(self):
        new = stream(self.path / "new.gds", cell_offset=480)
        result = self.compare(new, "Metal1")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("instances of 1 cells only in the old stream, of 1 only in the new", result.stdout)
        self.assertRegex(self.line(result, "Activ.drawing"), r"1/0 +2 +0/0 +changed, NOT ALLOWED$")
        self.assertRegex(self.line(result, "Metal1.drawing"), r"8/0 +2 +0/0 +changed, may change$")

    def test_top_cell_mismatch(self):
        new = stream(self.path / "new.gds", top="other")
        result = self.compare(new, "Metal2")
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL top cell block", result.stdout)

    def test_unreadable_stream(self):
        broken = self.path / "broken.gds"
        broken.write_bytes(b"not a stream")
        result = self.compare(broken, "Metal2")
        self.assertEqual(result.returncode, 1)
        self.assertTrue(result.stdout.startswith(f"FAIL {broken}"), result.stdout)

    def test_unknown_layer_name(self):
        result = self.compare(self.old, "Metal9")
        self.assertEqual(result.returncode, 1)
        self.assertIn("--may-change Metal9: no such layer", result.stdout)


if __name__ == "__main__":
    unittest.main()
