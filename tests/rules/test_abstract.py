import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

CLEAN = """MACRO block
  SIZE 20 BY 8.4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 1 20 2.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 5 20 6.6 ;
    END
  END VSS
  OBS
    LAYER Metal5 ;
        RECT  0 0.6 20 1.4 ;
  END
END block
"""

# FAULTS
# Each edits the clean abstract in one place.
FAULTS = {
    "supply pin shape on Metal1": (
        "      LAYER TopMetal1 ;\n        RECT  0 1 20 2.6 ;\n",
        "      LAYER TopMetal1 ;\n        RECT  0 1 20 2.6 ;\n      LAYER Metal1 ;\n        RECT  0 1 0.16 1.44 ;\n"),
    "supply pin only below the top metal": (
        "      LAYER TopMetal1 ;\n        RECT  0 5 20 6.6 ;\n", "      LAYER Metal5 ;\n        RECT  0 5 20 6.6 ;\n"),
    "obstruction on a reserved track": ("RECT  0 0.6 20 1.4", "RECT  0 1.8 20 2.4"),
}


def check(text):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "block.lef"
        path.write_text(text)
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_abstract.py"), str(path)],
                                capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


class AbstractCheck(unittest.TestCase):
    def test_clean(self):
        code, output = check(CLEAN)
        self.assertEqual(code, 0, output)
        self.assertIn("2 passed, 0 failed", output)

    def test_faults(self):
        for name, (old, new) in FAULTS.items():
            with self.subTest(name):
                self.assertIn(old, CLEAN)
                code, output = check(CLEAN.replace(old, new, 1))
                self.assertEqual(code, 1, output)
                self.assertIn("FAIL", output)


if __name__ == "__main__":
    unittest.main()
