import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

TOP = "sad_top"
SIDES = ("ref", "new")
EDGES = ("clk_core rising", "clk_core falling", "clk_ahb rising", "clk_ahb falling")
EDGE_EVENTS = ("posedge clk_core", "negedge clk_core", "posedge clk_ahb", "negedge clk_ahb")

COMMENT_OR_STRING = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
DECLARATION = re.compile(r"\bmodule\s+(\w+)")
DIRECTION = re.compile(r"^(input|output|inout)\b\s*(.*)$", re.S)
LANE = "sad_lane"
CHECKER = Path(__file__).with_name("lane_check.sv")
MASK = Path(__file__).with_name("read_mask.sv")
MASKED_PORT = "ahb_hrdata"
MASK_INPUTS = {"clk": "clk_ahb", "rst_n": "rst_ahb_n", "hsel": "ahb_hsel", "haddr": "ahb_haddr",
               "htrans": "ahb_htrans", "hwrite": "ahb_hwrite", "hsize": "ahb_hsize", "hwdata": "ahb_hwdata",
               "hready": "ahb_hready"}


def fail(message):
    sys.exit(f"pair: {message}")


def masked(text):
    # Comments and strings become blanks of the same length, so that offsets
    # found in the code still index the original text.
    return COMMENT_OR_STRING.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# FILE LISTS
def read_list(root):
    path = root / "tb/sad_tb.f"
    if not path.is_file():
        fail(f"no file list {path}")
    entries = {"options": [], "kit": [], "rtl": [], "tb": []}
    for raw in path.read_text().splitlines():
        line = raw.strip()
        if not line:
            continue
        if line.startswith("-"):
            entries["options"].append(line)
        elif line.startswith("$PDK_ROOT/"):
            entries["kit"].append(line)
        elif line.startswith("rtl/"):
            entries["rtl"].append(line)
        elif line.startswith("tb/"):
            entries["tb"].append(line)
        else:
            fail(f"{path}: entry {line} is neither an option, a kit model, RTL nor testbench")
    for kind in ("kit", "rtl", "tb"):
        for entry in entries[kind]:
            if not Path(os.path.expandvars(entry) if kind == "kit" else root / entry).is_file():
                fail(f"{path}: {entry} is missing")
    if not entries["rtl"]:
        fail(f"{path}: no RTL")
    return entries


# RENAMING
def declared_modules(root, files):
    owner = {}
    for name in files:
        code = masked((root / name).read_text())
        for match in DECLARATION.finditer(code):
            module = match.group(1)
            if module in owner:
                fail(f"{root}: module {module} declared in {owner[module]} and {name}")
            owner[module] = name
    if TOP not in owner:
        fail(f"{root}: no module {TOP} in the RTL of tb/sad_tb.f")
    return owner


def renamed(text, modules, suffix, where):
    code = masked(text)
    names = "|".join(sorted(modules, key=len, reverse=True))
    declaration = re.compile(rf"\b(?:module|endmodule\s*:)\s*({names})\b")
    instance = re.compile(rf"\b({names})\b(?=\s*(?:#|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\())")
    any_use = re.compile(rf"\b({names})\b")
    spans = {match.start(1) for pattern in (declaration, instance) for match in pattern.finditer(code)}

    # Every other use of a module's name would be left behind, so it stops the run.
    for match in any_use.finditer(code):
        if match.start(1) not in spans:
            fail(f"{where}:{line_of(text, match.start(1))}: {match.group(1)} is used other than as a module")

    pieces = []
    last = 0
    for start in sorted(spans):
        end = start + len(any_use.match(code, start).group(1))
        pieces.append(text[last:end])
        pieces.append(suffix)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), len(spans)


# PORTS OF THE TOP
def top_ports(root, name):
    text = (root / name).read_text()
    code = masked(text)
    start = re.search(rf"\bmodule\s+{TOP}\s*(#\s*\(.*?\)\s*)?\(", code, re.S)
    if not start or start.group(1):
        fail(f"{root / name}: {TOP} has no plain port list")
    end = code.index(");", start.end())
    ports = []
    direction = kind = None
    for piece in code[start.end():end].split(","):
        words = " ".join(piece.split())
        if not words:
            fail(f"{root / name}: empty port in {TOP}")
        found = DIRECTION.match(words)
        if found:
            direction, rest = found.groups()
            parts = rest.rsplit(" ", 1)
            kind, port = (parts[0], parts[1]) if len(parts) == 2 else ("", parts[0])
        elif direction is None:
            fail(f"{root / name}: {TOP} has a port without a direction ({words})")
        else:
            port = words
        if not re.fullmatch(r"[A-Za-z_]\w*", port):
            fail(f"{root / name}: cannot read the port {words} of {TOP}")
        ports.append((direction, kind, port))
    return ports


# LANES
def lanes(root, owner):
    if LANE not in owner:
        fail(f"{root}: no module {LANE} in the RTL of tb/sad_tb.f")
    top = masked((root / owner[TOP]).read_text())
    if re.search(rf"\b{LANE}\s*#", top):
        fail(f"{root / owner[TOP]}: a {LANE} instance sets parameters, which the lane checks do not follow")
    names = re.findall(rf"\b{LANE}\s+([A-Za-z_]\w*)\s*\(", top)
    if not names:
        fail(f"{root / owner[TOP]}: no {LANE} instance")
    lane = masked((root / owner[LANE]).read_text())
    found = re.search(r"\bparameter\s+int\s+LANE_LAGS\s*=\s*(\d+)\s*[,)]", lane)
    if not found:
        fail(f"{root / owner[LANE]}: no default LANE_LAGS")
    return names, int(found.group(1))


def nodes_at(lags, stage):
    count = lags
    for _ in range(stage):
        count = (count + 3) // 4
    return count


def joined(parts):
    return "{" + ", ".join(reversed(parts)) + "}"


def lane_checks(names, lags, hold, reference):
    history = (lags + 5) // 4 + 1
    stages = 0
    while nodes_at(lags, stages) > 1:
        stages += 1
    nodes = [(stage, node) for stage in range(1, stages + 1) for node in range(nodes_at(lags, stage))]
    lines = ["", "  // LANE CHECKS"]
    for name in names:
        ref, new = f"u_ref.{name}", f"u_new.{name}"
        wrappers = [f"g_bank[{bank}].{memory}" for bank in (0, 1) for memory in ("u_reference", "u_tracking")]
        both = {
            "window": "{}.window",
            "kernel": "{}.kernel",
            "difference": joined([f"{{}}.g_lag[{lag}].u_lag.difference[{sample}]"
                                  for lag in range(lags) for sample in range(4)]),
            "sad": joined([f"{{}}.g_lag[{lag}].u_lag.sad" for lag in range(lags)]),
            "min_sad": "{}.min_sad",
            "min_index": "{}.min_index",
            "beat_data": "{}.beat_data",
            "beat_limit": "{}.beat_limit",
            "read_data": joined([f"{{}}.{wrapper}.read_data" for wrapper in wrappers]),
        }
        connections = [("go_on", "go_on"), ("clk", "clk_core"), ("rst_n", f"{ref}.rst_core_n")]
        connections += [(marker, f"{ref}.{marker}") for marker in
                        ("kernel_pipe", "last_pipe", "read_fire", "proc_bank", "load_write", "stall", "ld_valid")]
        connections += [("macro_enable", joined([f"{ref}.{wrapper}.enable" for wrapper in wrappers])),
                        ("macro_write", joined([f"{ref}.{wrapper}.write" for wrapper in wrappers]))]
        for signal, pattern in both.items():
            connections += [(f"ref_{signal}", pattern.replace("{}", ref)), (f"new_{signal}", pattern.replace("{}", new))]
        connections.append(("new_history", joined([f"{new}.word_history[{word}]" for word in range(history - 1)])))
        connections.append(("new_nodes", joined([f"{{{new}.u_compare.node_key[{stage}][{node}], "
                                                 f"{new}.u_compare.node_index[{stage}][{node}]}}"
                                                 for stage, node in nodes])))
        # The gated clocks are release 1.5's nets, in the checker's group order.
        clocks = ([f"{new}.g_lag[{lag}].u_lag.difference_clk" for lag in range(lags)]
                  + [f"{new}.window_clk", f"{new}.kernel_clk", f"{new}.history_clk"]
                  + [f"{new}.u_compare.g_stage[{stage}].stage_clk" for stage in range(1, stages + 1)]
                  + [f"{new}.{wrapper}.register_clk" for wrapper in wrappers]
                  + [f"{new}.capture_clk"])
        connections.append(("new_gated_clk", joined(clocks) if hold else "'0"))
        lines += ["", f"  lane_check #(", f"    .LANE      (\"{name}\"),", f"    .LAGS      ({lags}),",
                  f"    .HOLD      (1'b{int(hold)}),", f"    .NODES     ({len(nodes)}),",
                  f"    .REFERENCE (\"{reference}\")", f"  ) u_check_{name} ("]
        width = max(len(port) for port, _ in connections)
        lines += [f"    .{port:<{width}} ({net}){',' if index < len(connections) - 1 else ''}"
                  for index, (port, net) in enumerate(connections)]
        lines.append("  );")

    checks = [f"u_check_{name}" for name in names]
    lines += [
        "",
        "  final begin",
        "    int unsigned compared, held, clocked, excused, failures;",
        "    realtime     first_time;",
        "    string       first;",
        "    compared = 0;",
        "    held     = 0;",
        "    clocked  = 0;",
        "    excused  = 0;",
        "    failures = 0;",
        "    first    = \"\";",
        "    first_time = 0.0;",
    ]
    for check in checks:
        lines += [
            f"    compared += {check}.compared;",
            f"    held     += {check}.held;",
            f"    clocked  += {check}.clocked;",
            f"    excused  += {check}.excused;",
            f"    if ({check}.failures != 0 && (failures == 0 || {check}.first_time < first_time)) begin",
            f"      first      = {check}.first_failure;",
            f"      first_time = {check}.first_time;",
            "    end",
            f"    failures += {check}.failures;",
        ]
    holds = ('$sformatf(", groups held at %0d group edges, gated clocks shut at %0d, %0d reset edges not judged",'
             ' held, clocked, excused)'
             if hold else '", hold checks off"')
    lines += [
        "    if (failures == 0)",
        f"      $display(\"LOCKSTEP LANES PASS {len(names)} lanes, %0d values equal where read%s\", compared,",
        f"               {holds});",
        "    else",
        "      $display(\"LOCKSTEP LANES FAIL %0d lane checks failed, first %s\", failures, first);",
        "  end",
    ]
    return lines


# READ MASK
def mask_lines(ports, mask):
    names = {port for _, _, port in ports}
    missing = sorted({MASKED_PORT, *MASK_INPUTS.values()} - names)
    if missing:
        fail(f"the read mask needs the ports {', '.join(missing)} of {TOP}")
    ref_id, new_id, bit = mask
    connections = [(pin, port) for pin, port in MASK_INPUTS.items()]
    connections += [("ref_data", f"{MASKED_PORT}_ref"), ("new_data", f"{MASKED_PORT}_new"),
                    ("id_excused", "id_excused"), ("enable_excused", "enable_excused")]
    width = max(len(pin) for pin, _ in connections)
    lines = ["", "  // READ MASK", "  logic id_excused, enable_excused;", "", "  read_mask #(",
             f"    .REF_ID     (32'h{ref_id:08x}),", f"    .NEW_ID     (32'h{new_id:08x}),",
             f"    .ENABLE_BIT ({bit})", "  ) u_read_mask ("]
    lines += [f"    .{pin:<{width}} ({net}){',' if index < len(connections) - 1 else ''}"
              for index, (pin, net) in enumerate(connections)]
    lines.append("  );")
    return lines


# WRAPPER
def wrapper(ports, checks, mask=None):
    outputs = [(kind, port) for direction, kind, port in ports if direction == "output"]
    if any(direction == "inout" for direction, _, _ in ports):
        fail(f"{TOP} has an inout port, which the wrapper cannot compare")
    width = max(len(port) for _, _, port in ports)

    # Under a mask the reference drives the ports, because the masked values
    # of the new copy would fail the reference's own testbench.
    driver = "ref" if mask else "new"
    lines = [
        "`timescale 1ns/1ps",
        "// Generated by flow/lockstep/pair.py: both RTL copies on the same inputs, ports driven by the "
        + ("reference." if mask else "new one."),
        f"module {TOP} (",
    ]
    lines += [f"  {direction:<6} {kind:<15} {port}{',' if index < len(ports) - 1 else ''}"
              for index, (direction, kind, port) in enumerate(ports)]
    lines += [");", "", "  // OUTPUTS OF BOTH SIDES"]
    for kind, port in outputs:
        lines.append(f"  {kind:<15} {port}_ref, {port}_new;")
    for side in SIDES:
        lines += ["", f"  {TOP}_{side} u_{side} ("]
        for index, (direction, _, port) in enumerate(ports):
            net = f"{port}_{side}" if direction == "output" else port
            lines.append(f"    .{port:<{width}} ({net}){',' if index < len(ports) - 1 else ''}")
        lines.append("  );")
    lines += ["", "  // PORTS"]
    lines += [f"  assign {port} = {port}_{driver};" for _, port in outputs]
    if mask:
        lines += mask_lines(ports, mask)
    lines += [
        "",
        "  // COMPARISON",
        "  // Each edge compares the values that it samples, before its own updates.",
        "  // +lockstep_continue reports the first difference and counts the rest",
        "  // instead of stopping, so that the testbench still gives its verdict.",
        f"  localparam int PORTS = {len(outputs)};",
        f"  localparam string PORT_NAMES [PORTS] = '{{{', '.join(chr(34) + port + chr(34) for _, port in outputs)}}};",
        f"  localparam string EDGE_NAMES [4] = '{{{', '.join(chr(34) + edge + chr(34) for edge in EDGES)}}};",
        "  bit          go_on = 1'b0;",
        "  int unsigned edge_count [4] = '{default: 0};",
        "  int unsigned port_edges [PORTS] = '{default: 0};",
        "  int unsigned differing_edges = 0;",
        "  string       first_difference = \"\";",
    ]
    if mask:
        lines += ["  int unsigned id_masked = 0;", "  int unsigned enable_masked = 0;"]
    lines += [
        "",
        "  initial go_on = $test$plusargs(\"lockstep_continue\");",
        "",
        "  task automatic compare(input int edge_kind);",
        "    string differences [$];",
        "    edge_count[edge_kind]++;",
    ]
    for index, (_, port) in enumerate(outputs):
        report = [
            f"      port_edges[{index}]++;",
            f"      differences.push_back($sformatf(\"{port} reference %0d'h%h, new %0d'h%h\",",
            f"                                      $bits({port}_ref), {port}_ref, $bits({port}_new), {port}_new));",
        ]
        lines.append(f"    if ({port}_ref !== {port}_new) begin")
        if mask and port == MASKED_PORT:
            lines += ["      if (id_excused)", "        id_masked++;", "      else if (enable_excused)",
                      "        enable_masked++;", "      else begin"]
            lines += ["  " + line for line in report]
            lines.append("      end")
        else:
            lines += report
        lines.append("    end")
    lines += [
        "    if (differences.size() == 0)",
        "      return;",
        "    differing_edges++;",
        "    if (differing_edges == 1) begin",
        "      first_difference = $sformatf(\"at %0.3f ns, %s edge %0d: %s\", $realtime, EDGE_NAMES[edge_kind],",
        "                                   edge_count[edge_kind], differences[0]);",
        "      foreach (differences[i])",
        "        $display(\"LOCKSTEP FAIL at %0.3f ns, %s edge %0d: %s\", $realtime, EDGE_NAMES[edge_kind],",
        "                 edge_count[edge_kind], differences[i]);",
        "    end",
        "    if (!go_on)",
        "      $fatal(1, \"lockstep: outputs differ\");",
        "  endtask",
        "",
    ]
    lines += [f"  always @({event}) compare({index});" for index, event in enumerate(EDGE_EVENTS)]
    lines += [
        "",
        "  final begin",
        "    string counts;",
        "    counts = \"\";",
        "    foreach (port_edges[i])",
        "      if (port_edges[i] != 0)",
        "        counts = {counts, $sformatf(\" %s %0d\", PORT_NAMES[i], port_edges[i])};",
    ]
    if mask:
        passed = [f"      $display(\"LOCKSTEP PASS %0d outputs equal at %0d clk_core and %0d clk_ahb edges, "
                  f"{MASKED_PORT} masked at %0d edges in ID reads and %0d in INT_ENABLE[{mask[2]}] reads\",",
                  "               PORTS, edge_count[0] + edge_count[1], edge_count[2] + edge_count[3], id_masked,",
                  "               enable_masked);"]
    else:
        passed = ["      $display(\"LOCKSTEP PASS %0d outputs equal at %0d clk_core and %0d clk_ahb edges\", PORTS,",
                  "               edge_count[0] + edge_count[1], edge_count[2] + edge_count[3]);"]
    lines += ["    if (differing_edges == 0)"] + passed
    lines += [
        "    else",
        "      $display(\"LOCKSTEP FAIL %0d of %0d edges differ, first %s; edges by port:%s\", differing_edges,",
        "               edge_count[0] + edge_count[1] + edge_count[2] + edge_count[3], first_difference, counts);",
        "  end",
    ]
    lines += checks
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path, help="copy of the reference release's sources")
    parser.add_argument("new", type=Path, help="copy with the new RTL")
    parser.add_argument("build", type=Path)
    parser.add_argument("--hold", action="store_true",
                        help="check that the new copy's gated groups hold and their clocks stay shut")
    parser.add_argument("--reference-name", default="release 1.4",
                        help="the reference's release, as the lane checks name it")
    parser.add_argument("--mask-id", metavar="REF:NEW",
                        help="ID values (hex) that the two copies may read instead of each other")
    parser.add_argument("--mask-enable-bit", type=int, metavar="BIT",
                        help="INT_ENABLE bit that only the new copy holds")
    args = parser.parse_args()

    mask = None
    if (args.mask_id is None) != (args.mask_enable_bit is None):
        fail("--mask-id and --mask-enable-bit go together")
    if args.mask_id is not None:
        found = re.fullmatch(r"([0-9A-Fa-f_]{1,9}):([0-9A-Fa-f_]{1,9})", args.mask_id)
        if not found or not 0 <= args.mask_enable_bit < 32:
            fail(f"cannot read the mask {args.mask_id} bit {args.mask_enable_bit}")
        mask = (int(found.group(1).replace("_", ""), 16), int(found.group(2).replace("_", ""), 16),
                args.mask_enable_bit)

    lists = {"ref": read_list(args.reference), "new": read_list(args.new)}
    roots = {"ref": args.reference.resolve(), "new": args.new.resolve()}
    for kind in ("options", "kit"):
        if lists["new"][kind] != lists["ref"][kind]:
            fail(f"the new copy's tb/sad_tb.f has other {kind} than the reference's")

    # RENAMED COPIES
    build = args.build.resolve()
    sources = []
    ports = {}
    lane_sets = {}
    for side in SIDES:
        root = roots[side]
        modules = declared_modules(root, lists[side]["rtl"])
        count = 0
        for name in lists[side]["rtl"]:
            text, found = renamed((root / name).read_text(), modules, f"_{side}", root / name)
            target = build / side / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            sources.append(target)
            count += found
        ports[side] = top_ports(root, modules[TOP])
        lane_sets[side] = lanes(root, modules)
        print(f"{side}: {root}, {len(lists[side]['rtl'])} files, {len(modules)} modules renamed "
              f"with _{side} ({count} names)")
    if ports["new"] != ports["ref"]:
        changed = [f"{port} ({direction} {kind}".rstrip() + f") only in the {side} copy"
                   for side, mine, theirs in (("reference", "ref", "new"), ("new", "new", "ref"))
                   for direction, kind, port in ports[mine] if (direction, kind, port) not in ports[theirs]]
        fail(f"the new {TOP}'s ports differ from the reference's: {', '.join(changed) or 'in order'}")

    # TESTBENCH
    # The reference's own testbench runs, unchanged and in place.
    bench = [roots["ref"] / name for name in lists["ref"]["tb"]]
    for name in lists["new"]["tb"]:
        theirs, ours = roots["new"] / name, roots["ref"] / name
        if not ours.is_file() or theirs.read_bytes() != ours.read_bytes():
            print(f"note: the new copy's {name} differs from the reference's, whose testbench runs")

    if lane_sets["new"] != lane_sets["ref"]:
        fail(f"the new copy's lanes {lane_sets['new']} differ from the reference's {lane_sets['ref']}")
    names, lags = lane_sets["ref"]

    for module_file in (CHECKER, MASK) if mask else (CHECKER,):
        copy = build / module_file.name
        copy.write_text(module_file.read_text())
        sources.append(copy)
    top = build / "sad_top_lockstep.sv"
    top.write_text(wrapper(ports["ref"], lane_checks(names, lags, args.hold, args.reference_name), mask))
    sources.append(top)
    outputs = sum(direction == "output" for direction, _, _ in ports["ref"])
    print(f"wrapper: {top}, {len(ports['ref'])} ports, {outputs} outputs compared")
    print(f"lanes: {', '.join(names)} at {lags} lags, inner compares, hold checks {'on' if args.hold else 'off'}")
    if mask:
        print(f"mask: {MASKED_PORT} may read ID {mask[0]:08X} in the reference and {mask[1]:08X} in the new copy, "
              f"and INT_ENABLE with bit {mask[2]} set in the new copy alone after a write that set it; "
              f"ports driven by the reference")

    files = lists["ref"]["options"] + lists["ref"]["kit"] + [str(path) for path in sources + bench]
    (build / "lockstep.f").write_text("\n".join(files) + "\n")

    # A digest of every input decides whether the bench is built again.
    digest = hashlib.sha256()
    for entry in files:
        path = Path(os.path.expandvars(entry))
        digest.update(entry.encode())
        if path.is_file():
            digest.update(path.read_bytes())
    (build / "lockstep.sha256").write_text(digest.hexdigest() + "\n")


if __name__ == "__main__":
    main()
