#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_proof.py
# Equivalence proof of a mutated RTL file in SymbiYosys
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = [ROOT / "tests" / "cases" / "proof_cells" / "sky130_fd_sc_hd__sdlclkp_4.v"]
DONE = re.compile(r"SBY +\d+:\d+:\d+ \[\w+\] DONE \((\w+), rc=(\d+)\)")


class CheckError(Exception):
    pass


# sby leaves its solvers running when it is killed alone, so a time-out
# ends the whole process group.
def run(command, log, timeout, cwd):
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    return status, Path(log).read_text().splitlines()


def side_script(side, top, files, free):
    keep = "".join(f" w:{name} %d" for name in free)
    present = "".join(f"select -assert-count 1 w:{name}\n" for name in free)
    names = " ".join(str(path) for path in [*CELL_MODELS, *files])
    return f"""
read_slang {names} --top {top}
hierarchy -top {top}
proc
flatten
memory_map
opt_clean
formalff -declockgate
opt_clean -purge
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr
select -assert-count 1 t:$*dff* %x:+[CLK] t:$*dff* %d
{present}expose -dff w:*{keep}
rename {top} {side}
design -stash {side}
"""


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated RTL file equal to the RTL at the outputs of a module.")
    parser.add_argument("--top", required=True, help="module whose outputs are compared")
    parser.add_argument("--replace", required=True, help="mutated copy of one file of rtl/")
    parser.add_argument("--free", nargs="*", default=[],
                        help="registers, flattened names, that may differ; every other register must match")
    parser.add_argument("--wrap", help="module of tests/cases that joins RTL modules as in their parent; read on both sides")
    parser.add_argument("--assume", help="proof top that instantiates the miter and constrains its inputs")
    parser.add_argument("--depth", type=int, default=16, help="steps of the bounded check and of the induction")
    parser.add_argument("--engine", choices=["induction", "pdr"], default="induction",
                        help="unbounded proof by k-induction in smtbmc or by PDR in ABC")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proof"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    start = time.monotonic()
    replacement = Path(args.replace)
    try:
        rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        matches = [index for index, path in enumerate(rtl) if path.name == replacement.name]
        if len(matches) != 1:
            raise CheckError(f"{replacement} replaces no RTL file")
        mutated = list(rtl)
        mutated[matches[0]] = replacement.resolve()
        if mutated[matches[0]].read_text() == rtl[matches[0]].read_text():
            raise CheckError(f"{replacement} is the same as {rtl[matches[0]]}")
        assume = Path(args.assume).resolve() if args.assume else None
        wrap = Path(args.wrap).resolve() if args.wrap else None
        for source in [*CELL_MODELS, *rtl, *mutated, *([assume] if assume else []), *([wrap] if wrap else [])]:
            if not source.is_file():
                raise CheckError(f"missing file {source}")
        # slang elaborates only the tree below the top, so the SRAM needs no model
        sources = [path for path in rtl if path.suffix == ".sv"]
        extra = [wrap] if wrap else []

        out = Path(args.out).absolute()
        shown = os.path.relpath(out, ROOT)
        out.mkdir(parents=True, exist_ok=True)

        # ------------------------------------------------------------------
        # Miter of every output and every register
        # ------------------------------------------------------------------

        proof_top = "miter"
        script = side_script("gold", args.top, [*sources, *extra], args.free)
        script += side_script("gate", args.top, [*(mutated[rtl.index(path)] for path in sources), *extra], args.free)
        script += """
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
"""
        if assume:
            proof_top = assume.stem
            script += f"read_verilog -formal -sv {assume}\n"
        script += f"""
hierarchy -top {proof_top}
proc
flatten
setundef -zero -init
techmap
opt -fast
setundef -zero
opt_clean
select -assert-count 1 t:$assert
write_rtlil {out / 'proof.il'}
"""
        (out / "miter.ys").write_text(script)
        status, log = run(["yosys", "-q", "-l", str(out / "miter.log"), str(out / "miter.ys")],
                          out / "miter.out", args.timeout, out)
        if status:
            errors = [line for line in log if "ERROR" in line]
            raise CheckError(f"yosys exited with {status}: {errors[0] if errors else 'see ' + str(out / 'miter.log')}")

        # ------------------------------------------------------------------
        # Base case and induction
        # ------------------------------------------------------------------

        # A bounded check first, so that a difference near the start is
        # reported as a trace rather than as a failed induction step.
        results = []
        engines = {"bmc": "smtbmc yices", "prove": "smtbmc yices" if args.engine == "induction" else "abc pdr"}
        for mode in ["bmc", "prove"]:
            (out / f"{mode}.sby").write_text(f"""[options]
mode {mode}
depth {args.depth}

[engines]
{engines[mode]}

[script]
read_rtlil proof.il
prep -top {proof_top}

[files]
{out / 'proof.il'}
""")
            status, log = run(["sby", "-f", f"{mode}.sby"], out / f"{mode}.log", args.timeout, out)
            verdicts = [DONE.search(line) for line in log if DONE.search(line)]
            if len(verdicts) != 1:
                raise CheckError(f"sby exited with {status} and no verdict, see {out / (mode + '.log')}")
            results.append(f"{mode} {verdicts[0].group(1)}")
            if verdicts[0].group(1) != "PASS" or status != 0:
                break

        run_time = f"{time.monotonic() - start:.0f} s"
        held = f", {', '.join(args.free)} free" if args.free else ""
        assumed = f", under {assume.name}" if assume else ""
        if wrap:
            assumed += f", joined by {wrap.name}"
        if results == ["bmc PASS", "prove PASS"]:
            print(f"MUTANT PROOF PASS: {replacement} equals the RTL at every output and register of {args.top}"
                  f"{held}, from a start of zeros{assumed}, {args.engine} (depth {args.depth}), {run_time}")
            return 0
        print(f"MUTANT PROOF FAIL: {replacement} against {args.top}: {', '.join(results)}, "
              f"see {shown}, {run_time}")
        return 1

    except (CheckError, OSError) as error:
        print(f"MUTANT PROOF FAIL: {error} ({time.monotonic() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
