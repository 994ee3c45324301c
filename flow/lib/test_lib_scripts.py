"""Tests of the layout report scripts on small inputs that the tests write: each must pass on a good input and fail
on a bad one."""
import subprocess
import sys
import tempfile
import textwrap
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent

DEF = textwrap.dedent("""\
    VERSION 5.8 ;
    DESIGN t ;
    UNITS DISTANCE MICRONS 1000 ;
    COMPONENTS 9 ;
        - u_a.src sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
        - rebuffer1 sg13g2_buf_1 + PLACED ( 100000 0 ) N ;
        - rebuffer2 sg13g2_buf_1 + PLACED ( 200000 0 ) N ;
        - u_a.f1 sg13g2_sdfrbpq_1 + PLACED ( 300000 0 ) N ;
        - u_a.f2 sg13g2_sdfrbpq_1 + PLACED ( 310000 0 ) N ;
        - u_a.f3 sg13g2_sdfrbpq_1 + PLACED ( 320000 0 ) N ;
        - clkbuf_leaf_1 sg13g2_buf_4 + PLACED ( 305000 10000 ) N ;
        - clkbuf_leaf_2 sg13g2_buf_4 + PLACED ( 325000 10000 ) N ;
        - FILLER_1 sg13g2_fill_1 + PLACED ( 0 10000 ) N ;
    END COMPONENTS
    NETS 9 ;
        - n0 ( u_a.src Y ) ( rebuffer1 A ) ( u_a.f1 D ) + USE SIGNAL ;
        - n1 ( rebuffer1 X ) ( rebuffer2 A ) + USE SIGNAL ;
        - n2 ( rebuffer2 X ) ( u_a.f2 D ) ( u_a.f3 D ) + USE SIGNAL ;
        - scan_in ( PIN scan_in ) ( u_a.f1 SCD ) + USE SIGNAL ;
        - q1 ( u_a.f1 Q ) ( u_a.f2 SCD ) + USE SIGNAL ;
        - q2 ( u_a.f2 Q ) ( u_a.f3 SCD ) + USE SIGNAL ;
        - root ( PIN clk ) ( clkbuf_leaf_1 A ) ( clkbuf_leaf_2 A ) + USE CLOCK ;
        - leaf1 ( clkbuf_leaf_1 X ) ( u_a.f1 CLK ) ( u_a.f2 CLK ) + USE CLOCK ;
        - leaf2 ( clkbuf_leaf_2 X ) ( u_a.f3 CLK ) + USE CLOCK ;
    END NETS
    END DESIGN
    """)

LEF = textwrap.dedent("""\
    MACRO sg13g2_nand2_1
      SIZE 1.44 BY 3.78 ;
    END sg13g2_nand2_1
    MACRO sg13g2_buf_1
      SIZE 1.92 BY 3.78 ;
    END sg13g2_buf_1
    MACRO sg13g2_buf_4
      SIZE 3.84 BY 3.78 ;
    END sg13g2_buf_4
    MACRO sg13g2_sdfrbpq_1
      SIZE 16.8 BY 3.78 ;
    END sg13g2_sdfrbpq_1
    MACRO sg13g2_fill_1
      SIZE 0.48 BY 3.78 ;
    END sg13g2_fill_1
    """)


def run(script, *args):
    return subprocess.run([sys.executable, str(HERE / script), *map(str, args)], capture_output=True, text=True)


class Scripts(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.dir = Path(self.folder.name)
        self.def_file = self.dir / "t.def"
        self.def_file.write_text(DEF)
        self.lef = self.dir / "t.lef"
        self.lef.write_text(LEF)

    def tearDown(self):
        self.folder.cleanup()

    def test_buffer_trees(self):
        result = run("buffer_trees.py", self.def_file)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("2 rebuffer* buffers and inverters", result.stdout)
        self.assertIn("in 1 trees", result.stdout)
        self.assertRegex(result.stdout, r"\n\s+2\s+3\s+320\.0 n0 u_a\.src")

    def test_buffer_trees_without_buffers(self):
        result = run("buffer_trees.py", self.def_file, "--prefix", "hold")
        self.assertNotEqual(result.returncode, 0)

    def test_cell_area(self):
        result = run("cell_area.py", self.def_file, self.lef)
        self.assertEqual(result.returncode, 0, result.stderr)
        # nand2 5.4432 + 2 buf_1 14.5152 + 3 flops 190.512 + 2 buf_4 29.0304, fill left out
        self.assertIn("standard cells 8, area 239.5 um2", result.stdout)

    def test_cell_area_unknown_master(self):
        self.lef.write_text(LEF.replace("MACRO sg13g2_buf_4", "MACRO sg13g2_buf_9"))
        result = run("cell_area.py", self.def_file, self.lef)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no LEF size for sg13g2_buf_4", result.stdout + result.stderr)

    def test_scan_leaves(self):
        result = run("scan_leaves.py", self.def_file)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"same leaf\s+1 ")
        self.assertRegex(result.stdout, r"neighbouring leaf\s+1 ")
        self.assertRegex(result.stdout, r"from a port\s+1 ")

    def test_scan_leaves_too_many_other(self):
        text = DEF.replace("- root ( PIN clk ) ( clkbuf_leaf_1 A ) ( clkbuf_leaf_2 A ) + USE CLOCK ;",
                           "- root ( PIN clk ) ( clkbuf_leaf_1 A ) + USE CLOCK ;\n    - root2 ( PIN clk2 ) ( clkbuf_leaf_2 A ) + USE CLOCK ;")
        self.def_file.write_text(text.replace("NETS 9", "NETS 10"))
        result = run("scan_leaves.py", self.def_file, "--most-other", "0")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL 1 hops between leaves", result.stdout)

    def test_scan_leaves_broken_chain(self):
        self.def_file.write_text(DEF.replace("( u_a.f1 Q ) ( u_a.f2 SCD )", "( u_a.src Y ) ( u_a.f2 SCD )"))
        result = run("scan_leaves.py", self.def_file)
        self.assertNotEqual(result.returncode, 0)

    def test_hold_correlation(self):
        flow = self.dir / "flow.tsv"
        flow.write_text("a/D\t0.100\nb/D\t0.120\nm/A_DIN[0]\t0.150\n")
        signoff = self.dir / "sta.tsv"
        signoff.write_text("slack\tmin\thold\t0\t0.090\ta/D\tx/Q\nslack\tmin\thold\t0\t0.115\tb/D\tx/Q\n"
                           "slack\tmin\thold\t0\t0.080\tm/A_DIN[0]\tx/Q\nslack\tmax\tsetup\t0\t1.0\ta/D\tx/Q\n")
        result = run("hold_correlation.py", flow, signoff, "--class", "sram=m/*", "--class", "data=*/D")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"sram\s+1\s+-0\.070\s+-0\.070\s+0\.120")
        self.assertRegex(result.stdout, r"data\s+2\s+-0\.007\s+-0\.010\s+0\.060")

    def test_hold_correlation_empty_class(self):
        flow = self.dir / "flow.tsv"
        flow.write_text("a/D\t0.100\n")
        signoff = self.dir / "sta.tsv"
        signoff.write_text("slack\tmin\thold\t0\t0.090\ta/D\tx/Q\n")
        result = run("hold_correlation.py", flow, signoff, "--class", "sram=m/*")
        self.assertNotEqual(result.returncode, 0)

    def test_hold_correlation_unpaired(self):
        flow = self.dir / "flow.tsv"
        flow.write_text("z/D\t0.100\n")
        signoff = self.dir / "sta.tsv"
        signoff.write_text("slack\tmin\thold\t0\t0.090\ta/D\tx/Q\n")
        result = run("hold_correlation.py", flow, signoff)
        self.assertNotEqual(result.returncode, 0)

    def test_hold_correlation_bad_line(self):
        flow = self.dir / "flow.tsv"
        flow.write_text("a/D 0.100\n")
        signoff = self.dir / "sta.tsv"
        signoff.write_text("slack\tmin\thold\t0\t0.090\ta/D\tx/Q\n")
        result = run("hold_correlation.py", flow, signoff)
        self.assertNotEqual(result.returncode, 0)

    def write_lane_views(self, folder, insertion):
        folder.mkdir()
        (folder / "lane.lef").write_text("# generated-by: a tool\nVERSION 5.8 ;\nEND LIBRARY\n")
        for corner in ("slow", "typ", "fast"):
            (folder / f"lane_{corner}.lib").write_text(textwrap.dedent(f"""\
                /* generated-by: a tool */
                library (lane_{corner}) {{
                  /* a remark */
                  timing() {{ timing_type : min_clock_tree_path; cell_rise(scalar) {{ values("{insertion - 0.1}"); }} }}
                  timing() {{ timing_type : max_clock_tree_path; cell_rise(scalar) {{ values("{insertion + 0.1}"); }} }}
                }}
                """))

    def test_budget_views(self):
        self.write_lane_views(self.dir / "built", 1.0)
        result = run("budget_views.py", self.dir / "built", self.dir / "budget", "1.6")
        self.assertEqual(result.returncode, 0, result.stdout)
        text = (self.dir / "budget" / "lane_slow.lib").read_text()
        self.assertNotIn("a tool", text)
        self.assertNotIn("a remark", text)
        self.assertIn("release 1.6", text.splitlines()[0])
        self.write_lane_views(self.dir / "near", 1.05)
        result = run("budget_views.py", "--check", self.dir / "near", self.dir / "budget", 0.06)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("+0.050 ns apart", result.stdout)

    def test_budget_views_outside_tolerance(self):
        self.write_lane_views(self.dir / "built", 1.0)
        run("budget_views.py", self.dir / "built", self.dir / "budget", "1.6")
        self.write_lane_views(self.dir / "far", 1.1)
        result = run("budget_views.py", "--check", self.dir / "far", self.dir / "budget", 0.06)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL lane insertion", result.stdout)

    def test_budget_views_missing(self):
        result = run("budget_views.py", self.dir / "none", self.dir / "budget", "1.6")
        self.assertNotEqual(result.returncode, 0)

    def test_path_classes(self):
        tsv = self.dir / "sta.tsv"
        tsv.write_text("sdc\tcreate_clock\n"
                       "slack\tmax\tsetup\t0\t0.010000\tu_fft.g_multiply.product_q[1]$_DFF_P_/D\tu_fft.entry_q[2]$_DFF_P_/Q\n"
                       "slack\tmax\tsetup\t0\t0.020000\tu_coef_store.word[4]$_DFF_P_/D\tu_coef_store.u_sram.u_macro/A_DOUT[4]\n"
                       "slack\tmax\tsetup\t0\t0.900000\tother$_DFF_P_/D\tstart$_DFF_P_/Q\n"
                       "slack\tmin\thold\t0\t-0.100000\tother$_DFF_P_/D\tstart$_DFF_P_/Q\n")
        result = run("path_classes.py", tsv)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("below +0.050 ns: 2", result.stdout)
        self.assertIn("multiplier      1 endpoints, worst +0.010 ns", result.stdout)
        self.assertIn("SRAM read       1 endpoints, worst +0.020 ns", result.stdout)

    def test_path_classes_without_setup_rows(self):
        tsv = self.dir / "sta.tsv"
        tsv.write_text("slack\tmin\thold\t0\t0.1\ta/D\tb/Q\n")
        result = run("path_classes.py", tsv)
        self.assertNotEqual(result.returncode, 0)

    def test_path_classes_bad_slack(self):
        tsv = self.dir / "sta.tsv"
        tsv.write_text("slack\tmax\tsetup\t0\tmany\ta/D\tb/Q\n")
        result = run("path_classes.py", tsv)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
