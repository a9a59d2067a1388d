import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_async_resets.py")

SYNCHRONIZERS = "".join(
    f"  DFFASRHQNx1_ASAP7_75t_R \\u_{domain}_reset_sync.clear_stage[{stage}]$_DFF_PN0_  (.CLK(clk), .D(d), .QN(q), .RESETN(r), .SETN(s));\n"
    for domain in ("core", "port") for stage in (0, 1))
PLAIN = "  DFFHQNx1_ASAP7_75t_R \\u_dispatch.ready_q$_SDFF_PP0_  (.CLK(clk), .D(d), .QN(q));\n"
STRAY = "  DFFASRHQNx1_ASAP7_75t_R \\u_dispatch.ready_q$_SDFF_PP0_  (.CLK(clk), .D(d), .QN(q), .RESETN(r), .SETN(s));\n"


def check(tmp_path, body):
    netlist = tmp_path / "top.v"
    netlist.write_text(f"module mrl_top (clk);\n  input clk;\n{body}endmodule\n")
    return subprocess.run([sys.executable, SCRIPT, str(netlist)], capture_output=True, text=True)


def test_synchronizers_alone_pass(tmp_path):
    result = check(tmp_path, SYNCHRONIZERS + PLAIN)
    assert result.returncode == 0, result.stdout


def test_stray_asynchronous_flop_fails(tmp_path):
    result = check(tmp_path, SYNCHRONIZERS + STRAY)
    assert result.returncode == 1 and "u_dispatch.ready_q" in result.stdout


def test_missing_synchronizer_stage_fails(tmp_path):
    result = check(tmp_path, SYNCHRONIZERS.split("\n", 1)[1] + PLAIN)
    assert result.returncode == 1 and "synchronizer_stages" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.v")], capture_output=True, text=True)
    assert result.returncode == 1
