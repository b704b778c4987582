#!/usr/bin/env python3
"""scripts/check_floorplan.py must fail on broken settings and a broken layout."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
RESULTS = os.environ.get("FLOW_RESULTS", os.path.join(ROOT, "build/flow/results/asap7/thurso_rbu/base"))
OBJECTS = os.environ.get("FLOW_OBJECTS", os.path.join(ROOT, "build/flow/objects/asap7/thurso_rbu/base"))


def run_check(*arguments):
    return subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True)


class SettingsTest(unittest.TestCase):
    def test_signal_layer_above_m7_fails(self):
        with open(os.path.join(ROOT, "flow", "config.mk")) as text:
            settings = text.read()
        broken = re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", settings)
        self.assertNotEqual(broken, settings)
        with tempfile.NamedTemporaryFile("w", suffix=".mk") as config:
            config.write(broken)
            config.flush()
            result = run_check("--settings-only", "--config", config.name)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("MAX_ROUTING_LAYER is M8", result.stdout)

    def test_own_settings_pass(self):
        result = run_check("--settings-only")
        self.assertEqual(result.returncode, 0, result.stdout)


class LayoutTest(unittest.TestCase):
    def test_turned_macro_and_moved_pin_fail(self):
        placed = os.path.join(RESULTS, "3_place.odb")
        self.assertTrue(os.path.exists(placed), f"{placed} is missing: run the flow first")
        with tempfile.TemporaryDirectory() as folder:
            broken = os.path.join(folder, "broken.odb")
            env = dict(os.environ, BROKEN_IN=placed, BROKEN_OUT=broken)
            subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                            os.path.join(ROOT, "tests", "cases", "break_floorplan.tcl")],
                           env=env, check=True, capture_output=True)
            result = run_check("--results", RESULTS, "--objects", OBJECTS, "--placed", broken)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("orientation: bitmap pair 0 is R0 and R0", result.stdout)
        self.assertIn("pins: core0_req_valid is on the south edge, not the west edge", result.stdout)


if __name__ == "__main__":
    unittest.main()
