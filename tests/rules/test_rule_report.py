import os
import re
import shutil
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
OPENROAD = os.environ.get("OPENROAD", "openroad")
SUMMARY = re.compile(r"clock trunk (\d+), padding (\d+), reserved tracks (\d+)(?:, abstracts (\d+))? violations")

# FAULTS
# Each fault edits the clean sample in one place: (file, old text, new text,
# expected counts of clock trunk, padding, reserved tracks and abstracts).
FAULTS = {
    "trunk wire on Metal2": (
        "rule_report.def", "NEW Metal1 ( 11520 9240 ) Via1_XY",
        "NEW Metal1 ( 11520 9240 ) Via1_XY\n      NEW Metal2 ( 11520 9240 ) ( 11520 3000 )", (1, 0, 0, 0)),
    "trunk wire on TopMetal1": (
        "rule_report.def", "NEW Metal4 ( 36000 11760 ) ( 36000 10700 )",
        "NEW Metal4 ( 36000 11760 ) ( 36000 10700 )\n      NEW TopMetal1 ( 20000 12000 ) ( 30000 12000 )", (1, 0, 0, 0)),
    "padded flop without a free site": (
        "rule_report.def", "receiver sg13g2_inv_1 + PLACED ( 36960 3780 )",
        "receiver sg13g2_inv_1 + PLACED ( 36000 3780 )", (0, 1, 0, 0)),
    "padded flop against the die edge": (
        "rule_report.def", "flop_lower sg13g2_sdfrbpq_1 + PLACED ( 19200 0 )",
        "flop_lower sg13g2_sdfrbpq_1 + PLACED ( 31200 0 )", (0, 1, 0, 0)),
    "signal wire on a reserved track": (
        "rule_report.def", "( 2000 5040 ) ( 47600 5040 )", "( 2000 4200 ) ( 47600 4200 )", (0, 0, 1, 0)),
    "wide strap inside the wide-metal spacing": (
        "rule_report.def", "( 0 7350 ) ( 24000 7350 )", "( 0 7575 ) ( 24000 7575 )", (0, 0, 1, 0)),
    "pin on a reserved track": (
        "rule_report.def", "+ PLACED ( 48000 5040 ) N", "+ PLACED ( 48000 6300 ) N", (0, 0, 1, 0)),
    "partition off the reservation grid": (
        "rule_report.def", "FIXED ( 26400 10500 ) FS", "FIXED ( 26400 10080 ) FS", (0, 0, 1, 0)),
    "abstract obstruction on a reserved track": (
        "rule_report_part.lef", "RECT 0 4.8 19.2 5.6", "RECT 0 3.9 19.2 4.5", (0, 0, 1, 1)),
}


def run(workdir, **overrides):
    environment = dict(os.environ)
    environment.update({
        "RULE_DESIGN": str(workdir / "rule_report.def"),
        "RULE_REPORT": str(workdir / "report.txt"),
        "RULE_LEFS": f"{PLATFORM}/lef/sg13g2_tech.lef {PLATFORM}/lef/sg13g2_stdcell.lef",
        "RULE_ABSTRACTS": str(workdir / "rule_report_part.lef"),
        "RULE_LIBS": f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    })
    for key, value in overrides.items():
        if value is None:
            environment.pop(key, None)
        else:
            environment[key] = value
    result = subprocess.run([OPENROAD, "-no_splash", "-exit", str(ROOT / "scripts" / "rule_report.tcl")],
                            env=environment, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


class RuleReport(unittest.TestCase):
    def setUp(self):
        if shutil.which(OPENROAD) is None:
            self.fail(f"{OPENROAD} is not installed")
        self.workdir = Path(tempfile.mkdtemp(prefix="rule_report_"))
        for name in ("rule_report.def", "rule_report_part.lef"):
            shutil.copy(CASES / name, self.workdir / name)

    def tearDown(self):
        shutil.rmtree(self.workdir, ignore_errors=True)

    def counts(self, output):
        match = SUMMARY.search(output)
        self.assertIsNotNone(match, output)
        return tuple(int(value or 0) for value in match.groups())

    def test_clean_sample_passes(self):
        code, output = run(self.workdir)
        self.assertEqual(code, 0, output)
        self.assertEqual(self.counts(output), (0, 0, 0, 0))
        report = (self.workdir / "report.txt").read_text()
        self.assertIn("2 trunk nets", report)
        self.assertIn("1 leaf nets", report)

    def test_each_fault_fails_its_rule(self):
        for name, (file_name, old, new, expected) in FAULTS.items():
            with self.subTest(name):
                path = self.workdir / file_name
                clean = path.read_text()
                self.assertEqual(clean.count(old), 1, f"{name}: the sample changed")
                path.write_text(clean.replace(old, new))
                try:
                    code, output = run(self.workdir)
                finally:
                    path.write_text(clean)
                self.assertEqual(code, 1, output)
                self.assertEqual(self.counts(output), expected, output)

    def test_missing_inputs_fail(self):
        cases = {
            "no timing views": {"RULE_LIBS": None},
            "no design": {"RULE_DESIGN": str(self.workdir / "missing.def")},
            "no clock port": {"RULE_CLOCKS": "clk_missing"},
            "no report file": {"RULE_REPORT": None},
        }
        for name, overrides in cases.items():
            with self.subTest(name):
                code, output = run(self.workdir, **overrides)
                self.assertEqual(code, 2, output)
                self.assertIn("FAIL", output)


if __name__ == "__main__":
    unittest.main()
