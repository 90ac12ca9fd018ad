"""Tests of scripts/gated_flops.py on small synthetic netlists and Liberty views."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "gated_flops.py"

LIBERTY = """
library (test) {
  cell (sg13g2_buf_1) { pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (sg13g2_inv_1) { pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (sg13g2_nand2_1) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; } }
  cell (sg13g2_mux2_1) { pin (A0) { direction : input; } pin (A1) { direction : input; }
    pin (S) { direction : input; } pin (X) { direction : output; function : "(A0&!S)|(A1&S)"; } }
  cell (sg13g2_slgcp_1) { clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") { table : "L L L : - : L"; }
    pin (GCLK) { direction : output; state_function : "CLK * int_GATE"; }
    pin (CLK) { clock : true; clock_gate_clock_pin : true; direction : input; }
    pin (GATE) { direction : input; } pin (SCE) { direction : input; } }
  cell (sg13g2_dfrbpq_1) { ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { clock : true; direction : input; } pin (D) { direction : input; }
    pin (RESET_B) { direction : input; } pin (Q) { direction : output; function : "IQ"; } }
  cell (sg13g2_IOPadIn) { pad_cell : true;
    pin (pad) { direction : input; is_pad : true; } pin (p2c) { direction : output; function : "pad"; } }
  cell (RM_IHPSG13_1P_512x64_c2_bm_bist) {
    pin (A_CLK) { direction : input; clock : "true"; } pin (A_MEN) { direction : input; }
    bus (A_DOUT) { bus_type : D_1_0; direction : output; pin (A_DOUT[1:0]) { timing () { related_pin : "A_CLK"; } } } }
}
"""


def netlist(flop_clocks, extra=""):
    """A chip with the clk and host_clk pads, the host clock mux, three gates (two in a chain), an SRAM and flops."""
    flops = "\n".join(f"  sg13g2_dfrbpq_1 \\u_core.f{index}_reg  (.CLK({clock}), .D(d), .RESET_B(rst_n), .Q(q{index}));"
                      for index, clock in enumerate(flop_clocks))
    return f"""module cric_chip(clk, host_clk, en, d, rst_n, test_mode);
  input clk; wire clk; input host_clk; input en; input d; input rst_n; input test_mode;
  wire core_clk; wire core_host_clk; wire \\u_core.host_clk_int ; wire b1; wire b2;
  wire g1; wire g2; wire g3; wire logic_out; wire [1:0] dout;
  sg13g2_IOPadIn u_pad_clk (.p2c(core_clk), .pad(clk));
  sg13g2_IOPadIn u_pad_host_clk (.p2c(core_host_clk), .pad(host_clk));
  sg13g2_mux2_1 \\u_core.u_clk_rst.u_host_clk_mux.u_cell  (.A0(core_host_clk), .A1(core_clk), .S(test_mode), .X(\\u_core.host_clk_int ));
  sg13g2_buf_1 clkbuf_1 (.A(core_clk), .X(b1));
  sg13g2_inv_1 clkinv_2 (.A(b1), .Y(b2));
  sg13g2_slgcp_1 \\u_core.gate1  (.CLK(b2), .GATE(en), .SCE(1'b0), .GCLK(g1));
  sg13g2_slgcp_1 \\u_core.gate2  (.CLK(g1), .GATE(en), .SCE(1'b0), .GCLK(g2));
  sg13g2_slgcp_1 \\u_core.gate3  (.CLK(g2), .GATE(en), .SCE(1'b0), .GCLK(g3));
  sg13g2_nand2_1 logic_1 (.A(d), .B(en), .Y(logic_out));
  RM_IHPSG13_1P_512x64_c2_bm_bist \\u_core.u_sram  (.A_CLK(g2), .A_MEN(en), .A_DOUT(dout));
{flops}
{extra}
endmodule
"""


def run_check(tmp_path, text):
    (tmp_path / "test.lib").write_text(LIBERTY)
    (tmp_path / "chip.v").write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "chip.v"), "--liberty", str(tmp_path / "test.lib"),
                             "--clock", "clk", "host_clk", "--report", str(tmp_path / "gated.rpt")],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_ninety_percent_passes(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 5 + ["g2"] * 4 + ["\\u_core.host_clk_int "]))
    assert result.returncode == 0
    assert "GATED FLOPS PASS" in result.stdout
    assert "90.0" in (tmp_path / "gated.rpt").read_text()


def test_counts_by_level(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 6 + ["g2"] * 3 + ["b2"]))
    lines = result.stdout.splitlines()
    rows = {line.split()[0]: line.split()[1:] for line in lines[lines.index(next(line for line in lines if line.startswith("clock pins"))):][1:3]}
    assert rows["flip-flops"][:3] == ["1", "6", "3"]
    assert rows["SRAM"][1:4] == ["0", "0", "1"]


def test_share_under_ninety_percent_fails(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 8 + ["core_clk"] * 2))
    assert result.returncode != 0
    assert "80.0" in result.stdout and "GATED FLOPS FAIL" in result.stdout


def test_three_gate_levels_fail(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 9 + ["g3"]))
    assert result.returncode != 0
    assert "largest gate count on a clock path                3" in result.stdout


def test_clock_from_logic_fails(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 9 + ["logic_out"]))
    assert result.returncode != 0
    assert "NOT TRACED" in result.stdout and "logic_1" in result.stdout


def test_clock_from_data_port_fails(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 9 + ["d"]))
    assert result.returncode != 0
    assert "not a clock port" in result.stdout


def test_tied_clock_fails(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 9 + ["1'b0"]))
    assert result.returncode != 0
    assert "constant" in result.stdout


def test_undriven_clock_fails(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 9 + ["nowhere"]))
    assert result.returncode != 0
    assert "undriven" in result.stdout


def test_unreadable_statement_fails(tmp_path):
    result = run_check(tmp_path, netlist(["g1"] * 10, extra="  this is not verilog;"))
    assert result.returncode != 0
    assert "cannot read" in result.stdout


def test_missing_netlist_fails(tmp_path):
    (tmp_path / "test.lib").write_text(LIBERTY)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.v"), "--liberty", str(tmp_path / "test.lib"),
                             "--clock", "clk"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "GATED FLOPS FAIL" in result.stdout
