"""Shared steps of the layout and simulation checks."""

import glob
import os
import re
import shlex
import subprocess
import sys
import time

# The line buffer's register file, the 128-word one unless the build names another
SRAM = os.environ.get("SRAM", "fakeregfile_128x64")


class CheckError(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.started = time.time()

    def step(self, text):
        print(f"{self.name}: {text}", flush=True)

    def verdict(self, passed, text):
        print(f"  {'pass' if passed else 'FAIL'}  {text}", flush=True)
        if not passed:
            self.failures.append(text)

    def finish(self):
        seconds = time.time() - self.started
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} failed, {seconds:.0f} s)", flush=True)
            return 1
        print(f"{self.name}: PASS ({seconds:.0f} s)", flush=True)
        return 0


def main(name, body):
    """Run body(check); a check that cannot run fails."""
    check = Check(name)
    try:
        body(check)
    except CheckError as error:
        print(f"{name}: FAIL (cannot run: {error})", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"{name}: FAIL (crashed: {type(error).__name__}: {error})", flush=True)
        raise SystemExit(1)
    sys.exit(check.finish())


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def run(check, command, log_path, timeout, cwd=None, environment=None):
    """Run a tool with its output in log_path; fail on a time-out or a non-zero exit."""
    check.step(f"run {' '.join(command[:2])} ... (log {log_path})")
    merged = dict(os.environ)
    merged.update(environment or {})
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=merged, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"time-out after {timeout} s, see {log_path}")
    except FileNotFoundError:
        raise CheckError(f"command not found: {command[0]}")
    with open(log_path, errors="replace") as log:
        text = log.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        print(tail, flush=True)
        raise CheckError(f"{command[0]} exit {result.returncode}, see {log_path}")
    return text


def simulator_command(template, top, file_list, plusargs=()):
    """Fill the simulator's command template, which names {top} and {files}."""
    if not template or "{top}" not in template or "{files}" not in template:
        raise CheckError(f"simulator command needs {{top}} and {{files}}: {template!r}")
    words = shlex.split(template.replace("{top}", top).replace("{files}", file_list))
    return words + list(plusargs)


def write_file_list(path, files):
    for name in files:
        need_file(name, "source")
    with open(path, "w") as handle:
        handle.write("".join(os.path.abspath(name) + "\n" for name in files))
    return path


def kit_model_files(model_dir):
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise CheckError(f"no cell models in {model_dir}")
    return files


def netlist_masters(paths):
    """Cell and module names instantiated in structural netlists."""
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for path in paths:
        with open(need_file(path, "netlist")) as handle:
            text = handle.read()
        for master, _ in pattern.findall(text):
            if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                masters.add(master)
    return masters


def gate_models(check, model_dir, netlists, out_path, flop_delay_ns):
    """Write the kit's cell models for every threshold voltage that the netlists use.

    The kit has models of the regular-Vt cells only; the low and super-low Vt
    cells are the same logic under other names. Each flop output gets a delay
    of flop_delay_ns, so that in a netlist without delays a flop behind a deeper
    clock buffer chain cannot take its neighbour's new value in the same time
    step. Physical-only cells get empty modules.
    """
    masters = netlist_masters(netlists)
    sources = kit_model_files(model_dir)
    text = ""
    for path in sources:
        with open(path) as handle:
            text += handle.read() + "\n"
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))

    # Delay flop outputs
    flops = 0

    def delay_output(match):
        nonlocal flops
        flops += 1
        return f"{match.group(1)} #{flop_delay_ns} ({match.group(2)}"

    module_pattern = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.M | re.S)
    pieces = []
    last = 0
    for match in module_pattern.finditer(text):
        body = match.group(0)
        if re.search(r"altos_dff", body):
            body = re.sub(r"^(\s*buf)\s*\((\s*Q)", delay_output, body, flags=re.M)
        pieces.append(text[last:match.start()] + body)
        last = match.end()
    pieces.append(text[last:])
    regular = "".join(pieces)
    if flops == 0:
        raise CheckError("no flop outputs found in the cell models")

    # Copy the models for each Vt in use
    used_vts = sorted({m.rsplit("_", 1)[1] for m in masters if re.search(r"_ASAP7_75t_(R|L|SL)$", m)})
    modules_only = re.sub(r"`ifdef _udp_def.*?`endif", "", regular, flags=re.S)
    output = [regular]
    for vt in used_vts:
        if vt == "R":
            continue
        output.append(re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", modules_only,
                             flags=re.M))
    with_vts = {re.sub(r"_R$", f"_{vt}", name) for name in defined for vt in used_vts}

    # Give physical-only cells empty modules
    empty = 0
    for master in sorted(masters - with_vts):
        if re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_", master):
            output.append(f"module {master};\nendmodule\n")
            empty += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(output))
    check.step(f"cell models for Vt {','.join(used_vts)} with {flops} delayed flop outputs, "
               f"{empty} empty cells, in {out_path}")
    return masters - with_vts


def add_flat_arguments(parser):
    parser.add_argument("--tool", required=True, help="the layout tool's command, without the script")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="may name {corner} (slow) or {suffix} (ss)")
    parser.add_argument("--slice-spef", required=True, help="may name {corner} (slow) or {suffix} (ss)")
    parser.add_argument("--sdc", default="constraints/ems_top.{mode}.sdc")


def flat_command(arguments, script):
    return shlex.split(arguments.tool) + ["-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), script)]


def corner_path(path, corner):
    suffix = {"slow": "ss", "typical": "tt", "fast": "ff"}[corner]
    return path.replace("{corner}", corner).replace("{suffix}", suffix)


def flat_environment(arguments, mode, corner, result):
    """Inputs of one flat timing session, each checked to exist."""
    environment = {
        "FLOW_DIR": arguments.flow_dir,
        "PLATFORM_DIR": arguments.platform,
        "CORNER": corner,
        "TOP_NETLIST": arguments.top_netlist,
        "SLICE_NETLIST": arguments.slice_netlist,
        "TOP_SPEF": corner_path(arguments.top_spef, corner),
        "SLICE_SPEF": corner_path(arguments.slice_spef, corner),
        "SDC": arguments.sdc.replace("{mode}", mode),
        "RESULT": result,
    }
    for key in ("TOP_NETLIST", "SLICE_NETLIST", "TOP_SPEF", "SLICE_SPEF", "SDC"):
        need_file(environment[key], key.lower().replace("_", " "))
    if os.path.exists(result):
        os.remove(result)
    return environment


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def commit_of_checkout():
    """Short commit of the checkout, marked when tracked files outside doc/ and runs/ differ from it."""
    if os.environ.get("SOURCE_COMMIT"):
        return os.environ["SOURCE_COMMIT"]
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  ":(exclude)doc", ":(exclude)runs"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"no commit of the checkout: {error}")
    return f"{commit} with uncommitted changes" if changed else commit
