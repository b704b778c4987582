#!/usr/bin/env python3
"""flow/scripts/ci_checks.tcl must fail on a constraint that matches nothing."""

import os
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.environ.get("FLOW_RESULTS", os.path.join(ROOT, "build/flow/results/asap7/thurso_rbu/base"))


def run_checks(sdc=None):
    env = dict(os.environ, FLOW_RESULTS=RESULTS, SDC_MODE="func")
    if sdc:
        env["CHECK_SDC"] = sdc
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                           os.path.join(ROOT, "flow", "scripts", "ci_checks.tcl")],
                          cwd=ROOT, env=env, capture_output=True, text=True)


class UnmatchedConstraintTest(unittest.TestCase):
    def test_unmatched_port_fails(self):
        placed = os.path.join(RESULTS, "3_place.odb")
        self.assertTrue(os.path.exists(placed), f"{placed} is missing: run the flow first")
        with open(os.path.join(ROOT, "constraints", "func.sdc")) as text:
            constraints = text.read()
        broken = constraints.replace("[get_ports rst_n]", "[get_ports rst_m]")
        self.assertNotEqual(broken, constraints)
        with tempfile.NamedTemporaryFile("w", suffix=".sdc", dir=os.path.join(ROOT, "build")) as sdc:
            sdc.write(broken)
            sdc.flush()
            result = run_checks(sdc.name)
        self.assertNotEqual(result.returncode, 0, result.stdout[-2000:])
        self.assertIn("port 'rst_m' not found", result.stdout)


if __name__ == "__main__":
    unittest.main()
