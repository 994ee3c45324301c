"""Tests of the reset domain check on small netlists that the tests write: it must pass a good netlist, fail each kind
of bad one, and stop on an input that it cannot read."""
import subprocess
import sys
import tempfile
import textwrap
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent

LIBERTY = textwrap.dedent("""\
    library (small) {
      /* a register with a reset, an and gate, an inverter, a tie cell and a memory */
      cell (dffr) {
        ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; clear : "!RESET_B"; }
        pin (CLK) { direction : input; clock : true; }
        pin (D) { direction : input; }
        pin (RESET_B) { direction : input; }
        pin (Q) { direction : output; function : "IQ"; }
      }
      cell (and2) {
        pin (A) { direction : input; }
        pin (B) { direction : input; }
        pin (X) { direction : output; function : "(A&B)"; }
      }
      cell (inv) {
        pin (A) { direction : input; }
        pin (Y) { direction : output; function : "!A"; }
      }
      cell (tiehi) {
        pin (H) { direction : output; function : "1"; }
      }
      cell (mem) {
        pin (CLK) { direction : input; clock : true; }
        pin (EN) { direction : input; }
        bus (ADDR) { direction : input; }
        bus (DOUT) { direction : output; }
      }
    }
    """)

# Two domains: a core register c1 reset by rst_n, and a bus register b1 reset by bus_rst_n. The core samples b1
# through a two-stage synchronizer s1, s2 reset by rst_n; the macro is driven by e1, which no reset clears.
GOOD = textwrap.dedent("""\
    module top(clk, rst_n, bus_rst_n, test_mode, din, dout);
      input clk;
      input rst_n;
      input bus_rst_n;
      input test_mode;
      input [1:0] din;
      output [1:0] dout;
      wire one;
      wire b1, s1, s2, c1, e1, c1d;
      wire [1:0] a;
      tiehi u_tie (.H(one));
      dffr \\b1$_DFF_  (.CLK(clk), .D(din[0]), .RESET_B(bus_rst_n), .Q(b1));
      dffr \\u_sync.stage1$_DFF_  (.CLK(clk), .D(b1), .RESET_B(rst_n), .Q(s1));
      dffr \\u_sync.q$_DFF_  (.CLK(clk), .D(s1), .RESET_B(rst_n), .Q(s2));
      and2 u_and (.A(s2), .B(din[1]), .X(c1d));
      dffr \\c1$_DFF_  (.CLK(clk), .D(c1d), .RESET_B(rst_n), .Q(c1));
      dffr \\e1$_DFF_  (.CLK(clk), .D(c1), .RESET_B(one), .Q(e1));
      inv u_inv (.A(e1), .Y(a[0]));
      assign a[1] = e1;
      mem u_mem (.CLK(clk), .EN(e1), .ADDR(a), .DOUT(dout));
    endmodule
    """)

FIRST_STAGE = ['--first-stage', '*.stage1']


class ResetDomainTest(unittest.TestCase):
    def run_check(self, netlist, extra=()):
        with tempfile.TemporaryDirectory() as folder:
            lib = Path(folder) / 'small.lib'
            lib.write_text(LIBERTY)
            net = Path(folder) / 'top.v'
            net.write_text(netlist)
            result = subprocess.run([sys.executable, str(HERE / 'reset_domains.py'), str(net), '--top', 'top',
                                     '--liberty', str(lib), '--static', 'test_mode', '--macro', 'u_mem',
                                     '--macro-clock', 'CLK', *FIRST_STAGE, *extra],
                                    capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_good(self):
        status, out = self.run_check(GOOD)
        self.assertEqual(status, 0, out)
        self.assertIn('pass reset domains', out)
        self.assertIn('1 synchronizer first stages', out)
        self.assertIn('roots bus_rst_n, rst_n', out)

    def test_foreign_reset_in_cone(self):
        # c1 samples b1 directly, which the bus reset changes at once
        status, out = self.run_check(GOOD.replace('.A(s2), .B(din[1])', '.A(b1), .B(din[1])'))
        self.assertEqual(status, 1, out)
        self.assertIn('rule 1: c1 samples register b1, which bus_rst_n changes at once', out)

    def test_synchronizer_reset_by_the_other_side(self):
        # a synchronizer's second stage reset from both sides, sampled by a core register reset by rst_n alone
        bad = GOOD.replace('wire one;', 'wire one, both;\n  and2 u_both (.A(rst_n), .B(bus_rst_n), .X(both));')
        bad = bad.replace('.D(s1), .RESET_B(rst_n)', '.D(s1), .RESET_B(both)')
        status, out = self.run_check(bad)
        self.assertEqual(status, 1, out)
        self.assertIn('rule 1: c1 samples register u_sync.q', out)

    def test_first_stage_that_feeds_logic(self):
        bad = GOOD.replace('.A(s2), .B(din[1])', '.A(s2), .B(s1)')
        status, out = self.run_check(bad)
        self.assertEqual(status, 1, out)
        self.assertIn("named as a synchronizer's first stage, but its output reaches 2 loads", out)

    def test_macro_driven_by_reset_register(self):
        bad = GOOD.replace('.D(c1), .RESET_B(one)', '.D(c1), .RESET_B(rst_n)')
        status, out = self.run_check(bad)
        self.assertEqual(status, 1, out)
        self.assertIn('rule 2: u_mem/EN is driven through combinational cells from register e1', out)
        self.assertIn('rule 2: u_mem/ADDR is driven through combinational cells from register e1', out)

    def test_macro_driven_by_reset_pin(self):
        bad = GOOD.replace('.EN(e1)', '.EN(rst_n)')
        status, out = self.run_check(bad)
        self.assertEqual(status, 1, out)
        self.assertIn('rule 2: u_mem/EN is driven through combinational cells from port rst_n', out)

    def test_static_port_is_no_root(self):
        # test_mode in a reset cone is held static, so it adds no root: the good netlist stays good, and a bad one
        # names rst_n alone as c1's roots
        good = GOOD.replace('wire one;', 'wire one, r;\n  and2 u_r (.A(rst_n), .B(test_mode), .X(r));')
        good = good.replace('.D(c1d), .RESET_B(rst_n)', '.D(c1d), .RESET_B(r)')
        status, out = self.run_check(good)
        self.assertEqual(status, 0, out)
        status, out = self.run_check(good.replace('.A(s2), .B(din[1])', '.A(b1), .B(din[1])'))
        self.assertEqual(status, 1, out)
        self.assertRegex(out, r'rule 1: c1 samples register b1, which bus_rst_n changes at once; '
                              r'its own reset roots are rst_n\n')

    def test_unknown_cell(self):
        status, out = self.run_check(GOOD.replace('inv u_inv', 'buf u_inv'))
        self.assertEqual(status, 2, out)
        self.assertIn('cell buf of instance u_inv is in no Liberty file', out)

    def test_unreadable_line(self):
        status, out = self.run_check(GOOD.replace('assign a[1] = e1;', 'assign a[1] = e1 ? c1 : s1;'))
        self.assertEqual(status, 2, out)
        self.assertIn('FAIL reset domains: netlist', out)

    def test_missing_macro(self):
        status, out = self.run_check(GOOD.replace('mem u_mem', 'mem u_other'))
        self.assertEqual(status, 2, out)
        self.assertIn('match 0 instances', out)


if __name__ == '__main__':
    unittest.main()
