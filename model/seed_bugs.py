# ============================================================================
# seed_bugs.py   Seeded faults that the LSQ models must refute
# ============================================================================
"""Build copies of the Murphi models with one fault each and check them.

Every copy must end with an error and a counterexample. A copy that passes
means the model cannot see that fault, and the run fails.
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent / "murphi"

# name, model, description, list of (old, new) replacements
MUTANTS = [
    (
        "store_complete_before_mark",
        "lsq_messages",
        "store completion reaches the ROB ahead of its ordering mark",
        [
            (
                "    case S_SEARCHED:\n      if sq[k].marked then",
                "    case S_SEARCHED:\n      sq[k].state := S_COMPLETE;\n"
                "    case S_COMPLETE, S_RETIRING, S_COMMITTED, S_DRAINING:\n"
                "      if sq[k].marked then",
            ),
            (
                "      sq[k].state := S_COMPLETE;\n      sq[k].message := SM_NONE;\n      sq[k].marked := false;",
                "      sq[k].message := SM_NONE;\n      sq[k].marked := false;",
            ),
        ],
    ),
    (
        "mark_youngest_load",
        "lsq_messages",
        "ordering search marks the youngest matching load, not the oldest",
        [
            (
                "if r > p & r < ageLen & age[r].isLoad & q = OPS then",
                "if r > p & r < ageLen & age[r].isLoad then",
            ),
        ],
    ),
    (
        "dispatch_before_flush_done",
        "lsq_messages",
        "flush frees entries at once and allocation does not wait for flush done",
        [
            ("lq[age[ageLen - 1].lq].state := L_FLUSHED;", "lq[age[ageLen - 1].lq].state := L_FREE;"),
            ("sq[age[ageLen - 1].sq].state := S_FLUSHED;", "sq[age[ageLen - 1].sq].state := S_FREE;"),
        ],
    ),
    (
        "drain_port1_alone",
        "lsq_messages",
        "cache accepts drain port 1 without port 0",
        [
            ("sq[k].state = S_DRAINING & storeRank(k) = 0", "sq[k].state = S_DRAINING"),
        ],
    ),
    (
        "forward_skips_committed",
        "lsq_messages",
        "forwarding search ignores committed stores that have not drained",
        [
            (
                "if storeAddrKnown(age[q].sq) & overlaps(sq[age[q].sq].mask, lq[i].mask) then",
                "if (sq[age[q].sq].state = S_SEARCHED | sq[age[q].sq].state = S_COMPLETE)"
                " & overlaps(sq[age[q].sq].mask, lq[i].mask) then",
            ),
        ],
    ),
    (
        "pipe_complete_before_mark",
        "lsq_pipeline",
        "store complete bit set one edge ahead of the ordering mark",
        [
            (
                "    case 2:\n      sq[k].stage := 3;",
                "    case 2:\n      if sq[k].valid then sq[k].complete := true; endif;\n      sq[k].stage := 3;",
            ),
        ],
    ),
    (
        "pipe_compare_before_sq_write",
        "lsq_pipeline",
        "store compares against the LQ in the cycle of its SQ write",
        [
            ("    if sq[k].stage = 2 & sq[k].valid then\n      best := OPS;",
             "    if sq[k].stage = 1 & sq[k].valid then\n      best := OPS;"),
        ],
    ),
    (
        "pipe_lq_write_late",
        "lsq_pipeline",
        "load address written into the LQ one cycle late",
        [
            (
                "    case 1:\n      if lq[i].valid then\n        lq[i].executed := true;\n        lq[i].stage := 2;",
                "    case 2:\n      lq[i].executed := true;\n      lq[i].stage := 3;\n"
                "    case 1:\n      if lq[i].valid then\n        lq[i].stage := 2;",
            ),
        ],
    ),
    (
        "pipe_flushed_store_kept",
        "lsq_pipeline",
        "a store issued for an entry that is not valid goes on down the store pipe",
        [
            (
                "        sq[k].stage := 2;\n      else\n        clearStore(k);\n      endif;",
                "        sq[k].stage := 2;\n      else\n        sq[k].stage := 2;\n      endif;",
            ),
        ],
    ),
    (
        "pipe_drain_shares_macro",
        "lsq_pipeline",
        "drain takes a busy macro and the load keeps the word it reads",
        [
            (
                "            lq[i].outcome := O_REPLAY;\n            undefine lq[i].value;\n            undefine lq[i].source;",
                "            lq[i].value := macro[k];",
            ),
        ],
    ),
    (
        "pipe_macro_read_late",
        "lsq_pipeline",
        "store-data macro sampled one cycle later, at the end of load cycle 4",
        [
            ("    if lq[i].stage = 3 & lq[i].outcome = O_HIT then\n      busy",
             "    if lq[i].stage = 4 & lq[i].outcome = O_HIT then\n      busy"),
            ("          if lq[i].stage = 3 & lq[i].outcome = O_HIT & lq[i].pipe = victim then",
             "          if lq[i].stage = 4 & lq[i].outcome = O_HIT & lq[i].pipe = victim then"),
        ],
    ),
]


def build(name, model, edits, directory):
    text = (ROOT / f"{model}.m").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{name}: pattern not found exactly once: {old!r}")
        text = text.replace(old, new)
    text = re.sub(r"^liveness .*\n.*\n", "", text, flags=re.M)
    source = directory / f"{name}.m"
    source.write_text(text)
    return source


def check(name, source, threads, timeout):
    c_file = source.with_suffix(".c")
    binary = source.with_suffix("")
    subprocess.run(["rumur", "--threads", str(threads), "--output", str(c_file), str(source)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"], check=True)
    try:
        run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout", ""
    log = run.stdout + run.stderr
    source.with_suffix(".log").write_text(log)
    source.with_suffix(".cycles").write_text(cycles(log))
    if "No error found" in log:
        return "survived", ""
    match = re.search(r"error trace for the error:\s*\n\s*([^\n]+)", log)
    steps = log.count(" fired.")
    reason = match.group(1).strip() if match else "no error line found"
    return "refuted", f"{reason} ({steps} steps)"


def cycles(log):
    """Rules of a counterexample, grouped by clock edge for the pipeline model."""
    lines = []
    cycle = 0
    for rule in re.findall(r'^Rule "([^"]+)"(.*?) fired\.', log, flags=re.M):
        name, args = rule
        args = args.lstrip(", ")
        if name.startswith("drain ready"):
            if not re.search(r"n: 0, f: false", args):
                lines.append(f"cycle {cycle:3d}  {name} ({args})")
            cycle += 1
        else:
            lines.append(f"cycle {cycle:3d}  {name} ({args})")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model/seeded")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    directory = pathlib.Path(args.build)
    directory.mkdir(parents=True, exist_ok=True)
    failures = 0
    for name, model, description, edits in MUTANTS:
        if args.names and name not in args.names:
            continue
        source = build(name, model, edits, directory)
        outcome, message = check(name, source, args.threads, args.timeout)
        print(f"{name:32s} {outcome:9s} {description}")
        if message:
            print(f"{'':32s} {message}")
        if outcome != "refuted":
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
