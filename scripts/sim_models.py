import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                  "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                  "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
PLATFORM_MACROS = ["fakeram7_256x32", "fakeram_256x128", "fakeram_256x64"]
PROJECT_MACROS = ["tb/models/fakeram7_128x64.v"]
THRESHOLDS = ["R", "L", "SL"]
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
DELAYED = re.compile(r"^(\s*)wire\s+(delayed_[^;]*);", re.M)
REGISTER_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?,)", re.M)


def design_files():
    with open(os.path.join(ROOT, "design.json")) as design:
        return [os.path.join(ROOT, name) for name in json.load(design)["files"]]


def require(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    return path


# MACRO MODELS
# Icarus cannot parse the platform SRAM models' specify blocks, and their
# warning on an unknown address would flood the log of a four-state run, so
# run-time copies go without both.
def macro_models(work):
    os.makedirs(work, exist_ok=True)
    paths = []
    for name in PLATFORM_MACROS:
        with open(require(os.path.join(PLATFORM, "verilog", f"{name}.v"))) as source:
            text = SPECIFY.sub("", source.read())
        text = re.sub(r"^\s*\$display\(.*?\);\s*\n", "", text, flags=re.M)
        path = os.path.join(work, f"{name}.v")
        with open(path, "w") as copy:
            copy.write(text)
        paths.append(path)
    return paths + [require(os.path.join(ROOT, name)) for name in PROJECT_MACROS]


# CELL MODELS
# The kit's models clock their state through delayed_* nets that only the
# timing checks drive, so the copy ties each to its pin. Register outputs get
# 10 ps so that zero-delay clock buffers cannot race the data. The models
# exist for RVT only and are repeated for the LVT and SLVT names.
def cell_models(work):
    os.makedirs(work, exist_ok=True)
    parts = []
    for name in STDCELL_MODELS:
        with open(require(os.path.join(PLATFORM, "verilog", "stdcell", name))) as source:
            text = SPECIFY.sub("", source.read())
        text = DELAYED.sub(tie_delayed, text)
        text = REGISTER_OUTPUT.sub(r"\1buf #0.01 (\2", text)
        parts.append(text)
    rvt = "\n".join(parts)
    text = rvt
    for threshold in THRESHOLDS[1:]:
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", rvt)
        text += "\n" + re.sub(r"^\s*`timescale.*$", "", copy, flags=re.M)
    path = os.path.join(work, "asap7_cells.v")
    with open(path, "w") as models:
        models.write(text)
    return path


def tie_delayed(match):
    names = [name.strip() for name in match.group(2).split(",")]
    pins = [name for name in names if "__" not in name]
    others = [name for name in names if "__" in name]
    lines = [f"{match.group(1)}wire {name} = {name[len('delayed_'):]};" for name in pins]
    if others:
        lines.append(f"{match.group(1)}wire {', '.join(others)};")
    return "\n".join(lines)


# RTL FOR ICARUS
# Icarus 13 rejects two constructs of rtl/: an enum variable assigned from a
# conditional of two enum literals (mrl_regcore) and the assignment of a whole
# unpacked array (mrl_trie_level). Yosys elaborates the RTL with read_slang
# and writes it back after proc alone, so no optimization touches unknowns.
def rtl_netlist(work, log):
    os.makedirs(work, exist_ok=True)
    macros = macro_models(os.path.join(work, "models"))
    path = os.path.join(work, "mrl_top_rtl.v")
    script = os.path.join(work, "rtl_netlist.ys")
    with open(script, "w") as commands:
        commands.write(f"read_verilog -lib {' '.join(macros)}\n")
        commands.write(f"read_verilog -lib {clock_gate_stub(work)}\n")
        commands.write(f"read_slang --top mrl_top {' '.join(design_files())}\n")
        commands.write("hierarchy -top mrl_top\nproc\nopt_clean\n")
        commands.write(f"write_verilog -noattr {path}\n")
    if os.path.exists(path):
        os.remove(path)
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=output, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not os.path.isfile(path):
        raise RuntimeError(f"yosys could not write the RTL netlist, see {log}")
    return path


def clock_gate_stub(work):
    path = os.path.join(work, "icg_stub.v")
    with open(path, "w") as stub:
        stub.write("module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
    return path
