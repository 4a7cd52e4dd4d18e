import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "check_pin_grid.py")


def layout_with(boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    macro = layout.create_cell("RM_IHPSG13_1P_PART")
    layer = layout.layer(8, 2)
    macro.shapes(layer).insert(db.Box(1, 0, 601, 600))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(10000, 0)))
    for box in boxes:
        top.shapes(layer).insert(box)
    return layout


class PinGrid(unittest.TestCase):
    def run_on(self, boxes):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "part.gds")
            layout_with(boxes).write(path)
            return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)

    def test_clean_layout_passes(self):
        result = self.run_on([db.Box(0, 0, 600, 600)])
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("kit macros: 1 of 1 Metal1 pin shapes off the 5 nm grid", result.stdout)

    def test_shape_off_grid_fails(self):
        result = self.run_on([db.Box(0, 0, 600, 600), db.Box(1001, 0, 1600, 600)])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL pin grid: 1 of 2", result.stdout)

    def test_missing_file_fails(self):
        result = subprocess.run([sys.executable, SCRIPT, "/nonexistent.gds"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
