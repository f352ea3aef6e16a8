# ============================================================================
# netlist_sim.py   netlist, cell models and Verilator builds
# ============================================================================

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_VERILOG = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Read by read_liberty, which leaves out the clock gate
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "sg13g2_slgcp_1.v")

RESULTS = "build/flow/results/ihp-sg13g2/pilotfish_spl/base"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-20:]
        print("\n".join(tail))
        raise RuntimeError(f"{command[0]} failed, see {log}")


def netlist(source, work):
    """Verilog of a database, or the netlist itself."""
    if not os.path.exists(source):
        raise RuntimeError(f"no such file: {source}")
    if not source.endswith(".odb"):
        return source
    target = os.path.join(work, os.path.basename(source)[:-4] + ".v")
    if os.path.exists(target) and os.path.getmtime(target) > os.path.getmtime(source):
        return target
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(source)}\nwrite_verilog {os.path.abspath(target)}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", script], os.path.join(work, "write_netlist.log"))
    return target


def legal_names(path, work):
    """Copy of a netlist in which no instance shares a net's name."""
    text = open(path).read()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    clashes = []

    # Escaped names end at white space, so the new name keeps the space
    def rename(match):
        name = match.group(2).rstrip()
        if name in nets:
            clashes.append(name)
            return f"{match.group(1)}{name}_cell{match.group(2)[len(name):]}{match.group(3)}"
        return match.group(0)

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    if not clashes:
        return path
    # Verilog keeps nets and instances in one name space, so the netlist as
    # written is illegal; the copy lets the check go on, and the clash is
    # reported on every run.
    print(f"WARNING: {len(clashes)} instances share a net's name, e.g. {clashes[0]}; renamed in the simulated copy")
    target = os.path.join(work, os.path.basename(path)[:-2] + "_legal.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def cell_models(work):
    target = os.path.join(work, "cells.v")
    if not os.path.exists(target):
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {target}"],
            os.path.join(work, "cells.log"))
    return [target, CLOCK_GATE_MODEL]


def sram_models():
    return [os.path.join(SRAM_VERILOG, name) for name in SRAM_MODELS]


def verilator(top, sources, work, threads=3, defines=()):
    """Build a Verilator binary and return its path."""
    objects = os.path.join(work, "obj_" + top)
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "-j", str(threads),
               "-Mdir", objects, "-o", top, "+define+FUNCTIONAL"]
    command += [f"+define+{name}" for name in defines]
    command += sources
    run(command, os.path.join(work, top + "_build.log"))
    return os.path.join(objects, top)


def simulate(binary, plusargs, log):
    with open(log, "w") as handle:
        result = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, open(log).read()


def instances(path):
    """Cell instances of a flat netlist: (master, name, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    result = []
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in keywords:
            continue
        result.append((master, name, {p: n.strip() for p, n in pin.findall(body) if n.strip()}))
    assigns = re.findall(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", text, re.M)
    return result, [(left.strip(), right.strip()) for left, right in assigns]


def results_path(name):
    return os.path.join(ROOT, RESULTS, name)


def fail(message):
    print(message)
    sys.exit(1)
