import json
import subprocess
import sys
import tempfile
import textwrap
import unittest
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], capture_output=True,
                          text=True, timeout=60)


class Folder(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = self.path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(textwrap.dedent(text).lstrip())
        return path


# one register in the old netlist, and a new register behind a buffer in the new one
OLD_NETLIST = r"""
module top (clk, rst_n, a, b, q);
  input clk;
  input rst_n;
  input a;
  input b;
  output q;
  wire old_d;
  sg13g2_nand2_1 _1_ (.A(a), .B(b), .Y(old_d));
  sg13g2_dfrbpq_1 \u_regs.old_flag$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(old_d), .Q(q));
endmodule
"""

NEW_CELLS = r"""
  wire new_raw;
  wire new_d;
  wire new_q;
  sg13g2_and2_1 _2_ (.A(a), .B(q), .X(new_raw));
  sg13g2_buf_1 _3_ (.A(new_raw), .X(new_d));
  sg13g2_dfrbpq_1 \u_regs.new_flag$_DFF_PN0_  (.CLK(clk), .RESET_B(RESET_NET), .D(new_d), .Q(new_q));
endmodule
"""

CHAINS = {"chains": [{"scan_in": 0, "length": 2, "error": None, "cells": [["u_regs.old_flag"], ["u_regs.spare_flag"]],
                      "clocks": [["core_clk", 2]]}]}


class Cones(Folder):
    def cones(self, reset):
        old = self.write("old.v", OLD_NETLIST)
        new = self.write("new.v", OLD_NETLIST.replace("endmodule\n", NEW_CELLS.replace("RESET_NET", reset)))
        chains = self.write("chains.json", json.dumps(CHAINS))
        return run("cones.py", new, old, self.path / "cones.tcl", "--register", "u_regs.new_*",
                   "--reset-like", "u_regs.new_*=u_regs.old_flag", "--chains", chains)

    def test_new_register_cone(self):
        result = self.cones("rst_n")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1 new registers, 1 cone cells, 2 leaves", result.stdout)
        tcl = (self.path / "cones.tcl").read_text()
        self.assertIn("{_2_ sg13g2_and2_1 {A {a} B {q} X {new_raw}}}", tcl)
        self.assertNotIn("_3_", tcl)
        self.assertIn("{{u_regs.old_flag} {u_regs.spare_flag}}", tcl)

    def test_reset_unlike_neighbour(self):
        result = self.cones("b")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("differ in clock or reset", result.stderr)

    def test_pattern_without_register(self):
        old = self.write("old.v", OLD_NETLIST)
        result = run("cones.py", old, old, self.path / "cones.tcl", "--register", "u_regs.none*")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no register of the new netlist matches", result.stderr)


LEF = """
VERSION 5.8 ;
MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.1 0.72 10.3 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  20 49.28 20.2 50 ;
    END
  END data_out
  OBS
    LAYER Metal1 ;
      RECT  0 0 100 50 ;
  END
END block
END LIBRARY
"""


class LefPins(Folder):
    def compare(self, new_text):
        return run("lef_pins.py", self.write("new.lef", new_text), self.write("old.lef", LEF))

    def test_equal_but_antenna(self):
        result = self.compare(LEF.replace("0.180700", "0.361400"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("antenna figures differ on 1 pins: data_in", result.stdout)
        self.assertTrue(result.stdout.splitlines()[-1].startswith("pass block LEF"))

    def test_outline_changed(self):
        result = self.compare(LEF.replace("SIZE 100 BY 50", "SIZE 100.48 BY 50"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("outline 100.48 x 50 um against 100 x 50 um", result.stdout)

    def test_pin_moved(self):
        result = self.compare(LEF.replace("RECT  20 49.28 20.2 50", "RECT  22 49.28 22.2 50"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("pin data_out differs", result.stdout)
        self.assertTrue(result.stdout.splitlines()[-1].startswith("FAIL block LEF"))

    def test_pin_not_read(self):
        result = self.compare(LEF.replace("  PIN data_out", "   PIN data_out"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("2 PIN lines, 1 pins read", result.stdout)


SUMMARY = """
pass +test=alpha
FAIL +test=beta (exit 1, BENCH FAIL)
1 passed, 1 failed
"""

FAILING_LOG = """
FAIL 422.3 ns: ID read of 000 gives 43484e01, expected 43484e02 under mask ffffffff
FAIL 900.0 ns: EXTRA
2 checks failed, the first at the top
BENCH FAIL
"""

CAUSES = """
[[cause]]
check = 'ID read of 000 gives 43484e01, expected 43484e02 under mask ffffffff'
reason = "ID reads the older value"
"""


class BenchCauses(Folder):
    def bench(self, extra, causes=None, summary=SUMMARY):
        self.write("runs/test-alpha.log", "BENCH PASS\n")
        self.write("runs/test-beta.log", FAILING_LOG.replace("EXTRA", extra))
        arguments = [self.path / "runs", self.write("summary.txt", summary)]
        if causes is not None:
            arguments += ["--causes", self.write("causes.toml", causes)]
        return run("bench_causes.py", *arguments)

    def test_every_failure_listed(self):
        cause = "\n[[cause]]\ncheck = 'CTRL read of 100 gives 0000000[4-7]'\nreason = \"hold is set\"\n"
        result = self.bench("CTRL read of 100 gives 00000005", CAUSES + cause)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("2 runs, 2 failing checks with a listed cause, 0 faults", result.stdout)

    def test_no_causes(self):
        result = self.bench("CTRL read of 100 gives 00000005")
        self.assertEqual(result.returncode, 1)
        self.assertIn("2 faults", result.stdout)

    def test_unlisted_failure(self):
        result = self.bench("CTRL read of 100 gives 00000005", CAUSES)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no listed cause: CTRL read of 100", result.stdout)

    def test_summary_not_understood(self):
        result = self.bench("CTRL read of 100 gives 00000005", CAUSES, SUMMARY + "simulator crashed\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("line not understood", result.stdout)

    def test_run_without_verdict(self):
        self.bench("CTRL read of 100 gives 00000005", CAUSES)
        (self.path / "runs/test-alpha.log").write_text("0.0 ns: start\n")
        result = run("bench_causes.py", self.path / "runs", self.path / "summary.txt", "--causes",
                     self.path / "causes.toml")
        self.assertEqual(result.returncode, 1)
        self.assertIn("+test=alpha: the run ended without a verdict", result.stdout)

    def test_causes_file_without_cause(self):
        result = self.bench("CTRL read of 100 gives 00000005", "[cause]\ncheck = 'x'\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("must hold [[cause]] tables alone", result.stdout)


if __name__ == "__main__":
    unittest.main()


# an edited DEF with one changed net left unrouted, and the router's DEF that routes it
EDITED_DEF = """
VERSION 5.8 ;
VIAS 1 ;
    - via_a + RECT Metal1 ( -10 -10 ) ( 10 10 ) ;
END VIAS
NETS 2 ;
    - held ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 100 0 ) ;
    - changed ( c Y ) ( d A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

ROUTED_DEF = """
VERSION 5.8 ;
VIAS 2 ;
    - via_a + RECT Metal1 ( -10 -10 ) ( 10 10 ) ;
    - via_b + RECT Metal2 ( -20 -20 ) ( 20 20 ) ;
END VIAS
NETS 2 ;
    - held ( a Y ) ( b A ) + USE SIGNAL ;
    - changed ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 50 ) ( 200 50 ) via_b ;
END NETS
END DESIGN
"""


class SpliceRoutes(Folder):
    def splice(self, routed=ROUTED_DEF, changed="changed\n"):
        self.write("edited.def", EDITED_DEF)
        self.write("routed.def", routed)
        self.write("changed.txt", changed)
        return run("splice_routes.py", self.path / "edited.def", self.path / "routed.def", self.path / "changed.txt",
                   self.path / "out.def")

    def test_changed_net_spliced(self):
        result = self.splice()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        text = (self.path / "out.def").read_text()
        self.assertIn("( 100 0 )", text)
        self.assertIn("+ ROUTED Metal3 ( 0 50 ) ( 200 50 ) via_b", text)
        self.assertIn("VIAS 2 ;", text)
        self.assertIn("- via_b", text)

    def test_unrouted_changed_net(self):
        result = self.splice(routed=ROUTED_DEF.replace("\n      + ROUTED Metal3 ( 0 50 ) ( 200 50 ) via_b ;", " ;"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL changed is not routed", result.stdout)

    def test_pins_differ(self):
        result = self.splice(routed=ROUTED_DEF.replace("( c Y ) ( d A )", "( c Y ) ( e A )"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL changed has other pins", result.stdout)

    def test_missing_net(self):
        result = self.splice(changed="changed\nother\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL other missing", result.stdout)


# the finishing session's lines for two nets, one of them with a ratio over its limit
ANTENNA_LOG = """
net long_net                                    2223.7 um, 3 pins
Net: long_net
  Pin:   spare_15_a21oi/A2 (sg13g2_a21oi_1)
    Layer: Metal3
      Partial area ratio:   31.44
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:   931.25
      Required ratio: 68580.00 (Cumulative area) 

net bare_net                                     977.0 um, 2 pins
Net: bare_net
  Pin:   spare_15_nand2_0/B (sg13g2_nand2_1)
    Layer: Metal3
      Partial area ratio:   808.00
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:   808.00
      Required ratio:  200.00 (Cumulative area) 

"""


class AntennaRatios(Folder):
    def test_ratio_over_limit(self):
        result = run("antenna_ratios.py", self.write("finish.log", ANTENNA_LOG))
        self.assertEqual(result.returncode, 1)
        self.assertIn("pass long_net: 2223.7 um, cumulative ratio 931.2 on Metal3", result.stdout)
        self.assertIn("FAIL bare_net: 977.0 um, cumulative ratio 808.0 on Metal3", result.stdout)

    def test_all_within(self):
        result = run("antenna_ratios.py", self.write("finish.log", ANTENNA_LOG.split("net bare_net")[0]))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_log_without_nets(self):
        result = run("antenna_ratios.py", self.write("finish.log", "nothing here\n"))
        self.assertEqual(result.returncode, 1)
