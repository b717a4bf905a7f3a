#!/usr/bin/env python3
# ============================================================================
# equiv.py : eqcheck of a placed netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "eqcheck could not run",
}


def run(command, log, cwd=None, env=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


def fail(message):
    print(f"equiv: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------

# The chain tails drive scan_out, which the RTL ties low. Each port goes from
# the module header and its declaration becomes a wire, so the cells that
# drive it stay connected.
def remove_ports(source, target, ports):
    text = source.read_text()
    opening = text.index("(", text.index("module "))
    closing = text.index(");", opening)
    names = [name.strip() for name in text[opening + 1:closing].split(",")]
    body = text[closing:]
    for port in ports:
        if port not in names:
            fail(f"{source} has no port {port}")
        names.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};",
                              rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if count == 0:
            fail(f"{source} declares no output {port}")
    target.write_text(text[:opening + 1] + ",\n    ".join(names) + body)


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def write_job(path, args, libraries):
    constants = ", ".join(args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants.replace('=', ': ')}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # Several clocks: the guard against pulses and crossings is off, so
    # glitches and clock-domain crossings go unchecked here.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--synth-netlist", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--effort", default="medium")
    parser.add_argument("--synth-cmd", default="gatesyn")
    parser.add_argument("--equiv-cmd", default="eqcheck")
    args = parser.parse_args()

    # eqcheck refuses paths through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with its inputs in in/.
    out = args.out.resolve()
    inputs = out / "in"
    shutil.rmtree(out, ignore_errors=True)
    inputs.mkdir(parents=True)
    (out / "synth").mkdir()
    for path in (args.synth_netlist, args.netlist):
        if not path.is_file():
            fail(f"{path} is missing")
    libraries = [str(Path(lib).resolve()) for lib in args.lib + args.macro_lib]

    # Synthesis again, for the stages that guide the search
    env = dict(os.environ,
               SYNTH_TOP=args.level, SYNTH_FILES=" ".join(args.rtl), SYNTH_SDC=args.sdc,
               SYNTH_NETLIST=str(inputs / "synth.v"), SYNTH_REPORTS=str(out / "synth"),
               SYNTH_BLACKBOXES=" ".join(args.blackbox), SYNTH_THREADS=str(args.threads),
               SYNTH_EFFORT=args.effort, SLOW_MACRO_LIBS=" ".join(args.macro_lib),
               SYNTH_STAGES=str(inputs / "stages"))
    if run([args.synth_cmd, "tools/synth.tcl"], out / "synth.log", env=env) != 0:
        fail(f"synthesis for the stages failed, see {out / 'synth.log'}")
    if (inputs / "synth.v").read_bytes() != args.synth_netlist.read_bytes():
        print(f"equiv: note: the stages come from a netlist that differs from {args.synth_netlist}; "
              "they only guide the search")

    # Reference
    command = [args.synth_cmd, "ref", "--top", args.level, "--threads", str(args.threads),
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for lib in libraries:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    if run(command + args.rtl, out / "ref.log") != 0:
        fail(f"the reference was not written, see {out / 'ref.log'}")
    kinds = sorted({line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
                   - {"wire", "memory", "module", "file", "box"})
    print(f"equiv: {args.level}: reference findings of kinds {', '.join(kinds) or 'none'} "
          f"(listed in {inputs / 'ref.findings'})")

    remove_ports(args.netlist, inputs / "net.v", args.remove_port)
    write_job(out / "job.yaml", args, libraries)

    # Proof
    status = run([args.equiv_cmd, "--config", "job.yaml"], out / "eqcheck.out", cwd=out)
    for line in (out / "eqcheck.out").read_text(errors="replace").splitlines():
        if "Verdict:" in line or "rror" in line:
            print(line[line.find("[eqcheck]") + 10 if "[eqcheck]" in line else 0:][:600])
    print(f"equiv: {args.level}: exit {status}, {EXIT_MEANING.get(status, 'unknown')}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
