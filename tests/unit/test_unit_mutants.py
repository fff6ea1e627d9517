import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD_TIMEOUT = 1200
RUN_TIMEOUT = 300
RUN_ARGS = ["+seed=1", "+verilator+rand+reset+2"]

# Each case: name, bench, file, text, replacement. A case without a file runs the RTL as it is
# and must pass. Every mutant must make its bench fail.
CASES = [
    ("original RTL", "rmdec_sram_wrapper_tb", None, None, None),
    ("original RTL", "rmdec_stage_mem_tb", None, None, None),
    ("survivor 12, read_done stuck at 1 in the 512x64 wrapper", "rmdec_sram_wrapper_tb",
     "rtl/rmdec_sram_512x64.sv", ".enable      (read_done),", ".enable      (1'b1),"),
    ("read_done stuck at 1 in the 256x32 wrapper", "rmdec_sram_wrapper_tb",
     "rtl/rmdec_sram_256x32.sv", ".enable      (read_done),", ".enable      (1'b1),"),
    ("survivor 105, prune_done inverted in the pointer table", "rmdec_stage_mem_tb",
     "rtl/rmdec_stage_mem.sv", "end else if (prune_done) begin", "end else if (!prune_done) begin"),
    # The sign-off inverts the condition in read_mask's logic alone. There the prune branch assigns
    # nothing and mask_load excludes a prune, so the mask never loads and every read enables all banks.
    ("survivor 105 as the sign-off applies it, read_mask never loads", "rmdec_stage_mem_tb",
     "rtl/rmdec_stage_mem.sv", "      if (mask_load) begin\n        read_mask <= next_mask;",
     "      if (mask_load && prune_done) begin\n        read_mask <= next_mask;"),
    # A prune and a pass start in one cycle: the table must take the prune alone.
    ("pass start taken over a prune in the same cycle", "rmdec_stage_mem_tb",
     "rtl/rmdec_stage_mem.sv", "end else if (prune_done) begin", "end else if (prune_done && !pass_start) begin"),
    ("read mask of a pass start loaded beside a prune", "rmdec_stage_mem_tb",
     "rtl/rmdec_stage_mem.sv", "assign mask_load = !prune_done && pass_start", "assign mask_load = pass_start"),
]


def folder_name(index, name):
    return f"{index:02d}_" + "".join(c if c.isalnum() else "_" for c in name.lower()).strip("_")[:48]


def mutate(rtl, path, text, replacement):
    target = os.path.join(rtl, os.path.relpath(path, "rtl"))
    source = open(target).read()
    count = source.count(text)
    if count != 1:
        raise RuntimeError(f"{path}: the text to replace is found {count} times, not once:\n{text}")
    with open(target, "w") as handle:
        handle.write(source.replace(text, replacement))


def bench_outcome(log):
    lines = [line for line in open(log).read().splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    if last == "BENCH PASS":
        return "pass", last
    if last.startswith("BENCH FAIL"):
        return "fail", last
    return "error", f"no verdict, last line '{last}'"


def run_case(out, threads, benches, index, case):
    name, bench, path, text, replacement = case
    folder = os.path.join(out, folder_name(index, f"{name} {bench}" if path is None else name))
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)

    files = benches[bench]
    if path is not None:
        if path not in files:
            raise RuntimeError(f"{path} is not among the files of {bench}")
        mutate(rtl, path, text, replacement)
    files = [os.path.join(rtl, os.path.relpath(f, "rtl")) if f.startswith("rtl/") else f for f in files]

    build_log = os.path.join(folder, "build.log")
    with open(build_log, "w") as handle:
        built = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
                                "--top-module", bench, "-Mdir", os.path.join(folder, "obj"), "-o", "tb"] + files,
                               stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=BUILD_TIMEOUT)
    if built.returncode != 0:
        return "error", f"build failed, see {build_log}"

    run_log = os.path.join(folder, "run.log")
    try:
        with open(run_log, "w") as handle:
            subprocess.run([os.path.join(folder, "obj", "tb")] + RUN_ARGS, stdout=handle,
                           stderr=subprocess.STDOUT, cwd=ROOT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "error", f"run timed out after {RUN_TIMEOUT} s, see {run_log}"
    return bench_outcome(run_log)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bench", nargs="+", action="append", required=True, metavar=("TOP", "FILE"),
                        help="a bench's top module, then its files")
    args = parser.parse_args()
    benches = {group[0]: group[1:] for group in args.bench}
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    failed = 0
    for index, case in enumerate(CASES):
        name, bench, path = case[:3]
        expected = "pass" if path is None else "fail"
        try:
            if bench not in benches:
                raise RuntimeError(f"no files given for {bench}")
            outcome, detail = run_case(out, args.threads, benches, index, case)
        except (OSError, RuntimeError, subprocess.SubprocessError) as error:
            outcome, detail = "error", str(error)
        good = outcome == expected
        failed += not good
        if path is None:
            verdict = "passes" if good else "does not pass"
        else:
            verdict = "killed" if good else ("SURVIVES" if outcome == "pass" else "not judged")
        print(f"{'pass' if good else 'FAIL'}  {name}, {bench}: {verdict} ({detail})", flush=True)

    print(f"unit mutants {'pass' if failed == 0 else 'FAIL'}: {len(CASES) - failed} of {len(CASES)} cases as expected")
    sys.exit(1 if failed else 0)
