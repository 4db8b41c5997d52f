#!/usr/bin/env python3
"""Writes the BIST register map, failure bits, groups and run length from the RTL into marked regions of documents."""

import argparse
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Tree whose RTL is read and whose documents are written (--root)
SOURCE = ROOT
GENERATOR = "scripts/bist_map.py"
TARGETS = ["doc/handoff/mxiq_bist.rst", "doc/integration.rst"]

# Names and meanings of the fields, keyed by the RTL signal that drives them
STATUS_FIELDS = {
    "busy_sync": ("busy", "A run is in progress"),
    "done_sync": ("done", "The last run has ended and its results are valid"),
    "pass_sync": ("pass", "The last run found no failing macro"),
    "aborted_q": ("aborted", "A core reset cut the last run, or its start, short"),
    "core_down": ("core_reset", "The core domain is in reset, or has just left it"),
}

ID_FIELDS = {
    "BANK_COUNT": ("banks", "``NUM_BANKS``"),
}


class MapError(Exception):
    pass


def read(name):
    path = SOURCE / "rtl" / name
    if not path.exists():
        raise MapError(f"{path} is missing")
    text = path.read_text()
    return re.sub(r"//[^\n]*", "", text)


def find(pattern, text, where, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        raise MapError(f"{where}: no match for {pattern!r}")
    return match


def integer(value, where):
    value = value.strip()
    match = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F_]+)", value)
    if match:
        return int(match.group(3).replace("_", ""), {"h": 16, "d": 10, "b": 2}[match.group(2)])
    if re.fullmatch(r"\d+", value):
        return int(value)
    if value == "'0":
        return 0
    raise MapError(f"{where}: {value!r} is not a constant")


def evaluate(expression, names, where):
    text = expression
    for name, value in names.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[\d\s+*%()/-]+", text):
        raise MapError(f"{where}: cannot evaluate {expression!r}")
    return int(eval(text.replace("/", "//")))


def split_concat(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    items.append(current.strip())
    return items


def instance(text, module, name, where):
    match = find(rf"\b{module}\s*(?:#\s*\((?P<params>[^;]*?)\)\s*)?\b{name}\s*\((?P<ports>.*?)\);", text, where)
    return match.group("params") or "", match.group("ports")


def connection(ports, port, where):
    return find(rf"\.{port}\s*\((.*?)\)\s*(?:,|$)", ports, where).group(1).strip()


def reset_value(text, register, where):
    # The reset branch comes first in every register block of the RTL
    return integer(find(rf"\b{register}\s*<=\s*([^;]+);", text, where).group(1), where)


def sync_reset(text, name, where):
    params, _ = instance(text, "mxiq_sync", name, where)
    match = re.search(r"\.RESET_VALUE\s*\(([^)]*)\)", params)
    if match:
        return integer(match.group(1), where)
    default = find(r"parameter\s+logic\s+RESET_VALUE\s*=\s*([^;,)\s]+)", read("mxiq_sync.sv"), "mxiq_sync.sv")
    return integer(default.group(1), "mxiq_sync")


# Register map

def register_map(num_banks):
    apb = read("mxiq_apb.sv")
    core = read("mxiq_core_regs.sv")

    words = {}
    for name, value in re.findall(r"localparam\s+logic\s+\[9:0\]\s+WORD_(\w+)\s*=\s*([^;]+);", apb):
        words[name] = integer(value, "mxiq_apb.sv WORD_" + name)
    if not words:
        raise MapError("mxiq_apb.sv: no WORD_ localparams")

    hit_core = find(r"assign\s+hit_core\s*=\s*aligned\s*&&\s*\((.*?)\);", apb, "mxiq_apb.sv hit_core").group(1)
    core_words = re.findall(r"word\s*==\s*WORD_(\w+)", hit_core)
    local_case = find(r"case\s*\(word\)(.*?)endcase", find(r"local_rdata\s*=\s*32'd0;(.*?)end\s*\n\s*end", apb,
                      "mxiq_apb.sv local_rdata").group(1), "mxiq_apb.sv local_rdata case").group(1)
    local_reads = dict(re.findall(r"WORD_(\w+)\s*:\s*local_rdata\s*=\s*(\w+);", local_case))

    sel_case = find(r"case\s*\(word\)(.*?)endcase", find(r"always_comb\s+begin\s+case\s*\(word\).*?endcase", apb,
                    "mxiq_apb.sv core_sel").group(0), "mxiq_apb.sv core_sel case").group(1)
    core_sel = dict(re.findall(r"WORD_(\w+)\s*:\s*core_sel\s*=\s*(SEL_\w+);", sel_case))
    core_reads = dict(re.findall(r"(SEL_\w+)\s*:\s*read_value\s*=\s*([^;]+);", core))
    find(r"default\s*:\s*read_value\s*=\s*32'd0;", core, "mxiq_core_regs.sv read_value default")

    start = find(r"assign\s+start_write\s*=\s*pwrite\s*&&\s*pstrb\[(\d+)\]\s*&&\s*pwdata\[(\d+)\]\s*&&\s*aligned\s*&&"
                 r"\s*word\s*==\s*WORD_(\w+);", apb, "mxiq_apb.sv start_write")
    start_strobe, start_bit, start_word = int(start.group(1)), int(start.group(2)), start.group(3)
    scratch_write = find(r"transfer\s*&&\s*pwrite[^)]*word\s*==\s*WORD_(\w+)\)", apb, "mxiq_apb.sv SCRATCH write")
    num_macros = evaluate(find(r"localparam\s+int\s+NUM_MACROS\s*=\s*([^;,)\n]+)", core, "mxiq_core_regs.sv").group(1),
                          {"NUM_BANKS": num_banks}, "NUM_MACROS")
    cycles_width = evaluate(find(r"input\s+logic\s+\[(\d+):0\]\s+bist_cycles", core, "mxiq_core_regs.sv").group(1),
                            {}, "bist_cycles") + 1

    rows = []
    for name, word in sorted(words.items(), key=lambda item: item[1]):
        address = f"0x{4 * word:03X}"
        label = f"``{name}``"
        if name == "ID":
            value = find(r"localparam\s+logic\s+\[31:0\]\s+ID_VALUE\s*=\s*\{(.*?)\};", apb, "ID_VALUE").group(1)
            high = 32
            for item in split_concat(value):
                match = re.fullmatch(r"(\d+)'h([0-9A-Fa-f]+)", item)
                if match:
                    width = int(match.group(1))
                    reset = f"0x{int(match.group(2), 16):0{(width + 3) // 4}X}"
                    field, meaning = ("block", "Constant, identifies the block") if high == 32 else \
                        ("revision", "Constant")
                elif item in ID_FIELDS:
                    width = int(find(rf"localparam\s+logic\s+\[(\d+):0\]\s+{item}", apb, item).group(1)) + 1
                    field, meaning = ID_FIELDS[item]
                    reset = str(num_banks)
                else:
                    raise MapError(f"ID_VALUE: unknown item {item!r}")
                rows.append([address, label, bits(high - 1, high - width), field, "RO", reset, meaning])
                high -= width
            if high != 0:
                raise MapError("ID_VALUE is not 32 bits wide")
        elif name == "SCRATCH":
            if local_reads.get(name) != "scratch_q" or scratch_write.group(1) != name:
                raise MapError("SCRATCH is not read and written as expected")
            rows.append([address, label, "31:0", "scratch", "RW", str(reset_value(apb, "scratch_q", "scratch_q")),
                         "Free for software, written by byte"])
        elif name == "STATUS":
            value = find(r"assign\s+status_value\s*=\s*\{(.*?)\};", apb, "status_value").group(1)
            items = split_concat(value)
            padding = find(r"(\d+)'d0", items[0], "status_value padding")
            position = 32 - int(padding.group(1)) - 1
            for item in items[1:]:
                signal = item.split("&")[0].strip()
                if signal not in STATUS_FIELDS:
                    raise MapError(f"status_value: unknown item {item!r}")
                field, meaning = STATUS_FIELDS[signal]
                if signal.endswith("_sync") or signal == "core_down":
                    reset = sync_reset(apb, f"u_{signal.removesuffix('_sync')}_sync", signal)
                else:
                    reset = reset_value(apb, signal, signal)
                rows.append([address, label, str(position), field, "RO", str(reset), meaning])
                position -= 1
            if position != -1:
                raise MapError("status_value is not 32 bits wide")
        elif name in core_words:
            read_value = core_reads.get(core_sel.get(name, "SEL_CTRL"), "32'd0").strip()
            if name == start_word:
                if read_value != "32'd0":
                    raise MapError(f"{name} reads {read_value}")
                rows.append([address, label, str(start_bit), "start", "WO", "0",
                             f"1 starts a run, with ``apb_pstrb[{start_strobe}]`` set. Reads 0"])
            elif read_value == "32'(bist_fail_map)":
                reset = reset_value(read("mxiq_bist.sv"), "fail_map_q", "fail_map_q")
                rows.append([address, label, bits(num_macros - 1, 0), "fail", "RO", str(reset),
                             "One bit for each macro that failed in the last run"])
            elif read_value == f"{{{32 - cycles_width}'d0, bist_cycles}}":
                reset = reset_value(read("mxiq_bist.sv"), "cycles_q", "cycles_q")
                rows.append([address, label, bits(cycles_width - 1, 0), "cycles", "RO", str(reset),
                             "``clk`` cycles of the last run"])
            else:
                raise MapError(f"{name}: unknown read value {read_value!r}")
        else:
            raise MapError(f"no description for register {name}")
    return rows, num_macros


def bits(high, low):
    return str(high) if high == low else f"{high}:{low}"


# Macros, groups and failure bits

def macros(num_banks):
    top = read("mxiq.sv")
    trf = read("mxiq_trf.sv")
    bank = read("mxiq_bank.sv")
    queue = read("mxiq_issue_queue.sv")

    num_groups = integer(find(r"localparam\s+int\s+NUM_GROUPS\s*=\s*([^;]+);", top, "mxiq.sv NUM_GROUPS").group(1),
                         "NUM_GROUPS")
    _, bist_ports = instance(top, "mxiq_bist", "u_bist", "mxiq.sv u_bist")
    fail_concat = find(r"\{(.*)\}", connection(bist_ports, "fail", "u_bist.fail"), "u_bist.fail").group(1)
    _, trf_ports = instance(top, "mxiq_trf", "u_trf", "mxiq.sv u_trf")
    queue_params, queue_ports = instance(top, "mxiq_issue_queue", "u_iq", "mxiq.sv u_iq")
    if "PAYLOAD_GROUP" in queue_params:
        raise MapError("u_iq overrides PAYLOAD_GROUP, which this script does not read")
    sources = {connection(trf_ports, "fail", "u_trf.fail"): "trf", connection(queue_ports, "bist_fail", "u_iq"): "iq"}

    # Bank macros
    loop = find(r"for\s*\(genvar\s+(\w+)\s*=\s*0;\s*\w+\s*<\s*NUM_BANKS;\s*\w+\+\+\)\s*begin\s*:\s*(\w+)(.*?)\bend\b",
                trf, "mxiq_trf.sv bank loop")
    index, label, body = loop.group(1), loop.group(2), loop.group(3)
    bank_params, bank_ports = instance(body, "mxiq_bank", "u_bank", "mxiq_trf.sv u_bank")
    group_expr = find(r"\.GROUP\s*\((.*?)\)\s*,", bank_params, "u_bank GROUP").group(1)
    slice_expr = find(r"fail\[(.*?):(.*?)\]", connection(bank_ports, "fail", "u_bank.fail"), "u_bank.fail")
    halves = {}
    for half in ("u_lo", "u_hi"):
        params, ports = instance(bank, "mxiq_sram_collar", half, f"mxiq_bank.sv {half}")
        if not re.search(r"\.GROUP\s*\(\s*GROUP\s*\)", params):
            raise MapError(f"{half} does not take the bank's group")
        data = find(r"wdata\[(\d+:\d+)\]", connection(ports, "wdata", half), half).group(1)
        halves[int(find(r"fail\[(\d+)\]", connection(ports, "fail", half), half).group(1))] = (half, data)
    bank_path = macro_path("mxiq_sram_collar.sv", "mxiq_sram_64x256", "mxiq_sram_64x256.sv")

    trf_bits = {}
    for number in range(num_banks):
        names = {index: number, "NUM_GROUPS": num_groups}
        group = evaluate(group_expr, names, "GROUP")
        low = evaluate(slice_expr.group(2), names, "fail slice")
        if evaluate(slice_expr.group(1), names, "fail slice") != low + 1:
            raise MapError("a bank does not own two failure bits")
        for offset, (half, data) in halves.items():
            trf_bits[low + offset] = (f"u_trf.{label}[{number}].u_bank.{half}.{bank_path[0]}", bank_path[1], group,
                                      f"bank {number}, bits {data}")

    # Payload macros
    payload_group = integer(find(r"parameter\s+int\s+PAYLOAD_GROUP\s*=\s*([^,]+),", queue, "PAYLOAD_GROUP").group(1),
                            "PAYLOAD_GROUP")
    payload_path = macro_path("mxiq_regfile_collar.sv", "mxiq_regfile_32x46", "mxiq_regfile_32x46.sv")
    package = read("mxiq_pkg.sv")
    sizes = {name: integer(find(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", package, name).group(1), name)
             for name in ("PAYLOAD_BITS", "PAYLOAD_HALF")}
    iq_bits = {}
    for half in ("u_payload_lo", "u_payload_hi"):
        params, ports = instance(queue, "mxiq_regfile_collar", half, f"mxiq_issue_queue.sv {half}")
        data = find(r"payload_write\[(.*?):(.*?)\]", connection(ports, "wdata", half), half)
        payload_bits = ":".join(str(evaluate(part, sizes, half)) for part in data.groups())
        if not re.search(r"\.GROUP\s*\(\s*PAYLOAD_GROUP\s*\)", params):
            raise MapError(f"{half} does not take PAYLOAD_GROUP")
        position = int(find(r"bist_fail\[(\d+)\]", connection(ports, "fail", half), half).group(1))
        iq_bits[position] = (f"u_iq.{half}.{payload_path[0]}", payload_path[1], payload_group,
                             f"queue payload, bits {payload_bits}")

    # Concatenation order, most significant first
    table = {}
    position = 0
    for item in reversed(split_concat(fail_concat)):
        owned = {"trf": trf_bits, "iq": iq_bits}[sources[item]]
        for offset in sorted(owned):
            table[position + offset] = owned[offset]
        position += len(owned)
    if sorted(table) != list(range(2 * num_banks + 2)):
        raise MapError("the failure bits are not one a macro")
    return table, num_groups


def macro_path(collar_file, wrapper, wrapper_file):
    collar = read(collar_file)
    ram = find(rf"\b{wrapper}\s+(\w+)\s*\(", collar, collar_file).group(1)
    macro = find(r"\b(fake\w+)\s+(\w+)\s*\(", read(wrapper_file), wrapper_file)
    return f"{ram}.{macro.group(2)}", macro.group(1)


def macro_words(macro):
    wrapper = {"fakeram7_64x256": "mxiq_sram_64x256.sv", "fakeregfile_32x46": "mxiq_regfile_32x46.sv"}[macro]
    width = find(r"input\s+logic\s+\[(\d+):0\]\s+(?:addr|waddr)\b", read(wrapper), wrapper).group(1)
    return 2 ** (int(width) + 1)


# Run length

def run_length(num_groups):
    bist = read("mxiq_bist.sv")
    address = int(find(r"logic\s+\[(\d+):0\]\s+addr_q;", bist, "addr_q").group(1)) + 1
    last = integer(find(r"LAST_ELEMENT\s*=\s*([^;]+);", bist, "LAST_ELEMENT").group(1), "LAST_ELEMENT")
    find(r"assign\s+two_ops\s*=\s*element_q\s*!=\s*3'd0\s*&&\s*element_q\s*!=\s*LAST_ELEMENT;", bist, "two_ops")
    drain = integer(find(r"DRAIN_CYCLES\s*=\s*([^;]+);", bist, "DRAIN_CYCLES").group(1), "DRAIN_CYCLES")
    find(r"CLEAR:\s*begin.*?state_q\s*<=\s*MARCH;", bist, "CLEAR lasts one cycle")
    saturate = find(r"cycles_q\s*!=\s*16'h([0-9A-F]+)", bist, "cycles saturation").group(1)
    words = 2 ** address
    operations = 2 * (last + 1) - 2
    group_cycles = words * operations
    total = 1 + num_groups * group_cycles + drain + 1
    return {"words": words, "operations": operations, "group": group_cycles, "drain": drain + 1, "total": total,
            "saturate": int(saturate, 16)}


# Output

def table_text(header, rows):
    widths = [max(len(str(row[n])) for row in [header] + rows) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def regions(num_banks):
    register_rows, num_macros = register_map(num_banks)
    table, num_groups = macros(num_banks)
    power = tomllib.loads((ROOT / "signoff/mxiq.limits.toml").read_text())["power"]["macro_mw"]
    length = run_length(num_groups)

    fail_rows = []
    for position in sorted(table):
        path, macro, group, holds = table[position]
        fail_rows.append([str(position), f"``{path}``", f"``{macro}``", holds, str(group)])

    group_rows = []
    for group in range(num_groups):
        members = [table[position] for position in sorted(table) if table[position][2] == group]
        banks = sorted({int(re.search(r"\[(\d+)\]", path).group(1)) for path, *_ in members if "u_trf" in path})
        names = []
        if any("u_iq" in path for path, *_ in members):
            names.append("payload lo and hi")
        if banks:
            names.append(("bank " if len(banks) == 1 else "banks ") + ", ".join(str(bank) for bank in banks))
        milliwatts = sum(power[macro] for _, macro, _, _ in members)
        group_rows.append([str(group), ", ".join(names), str(len(members)), f"{milliwatts:.1f} mW",
                           f"{length['group']:,}"])

    words = {macro: macro_words(macro) for macro in sorted({row[1] for row in table.values()})}
    note = (f".. Written by {GENERATOR} from the RTL at NUM_BANKS = {num_banks}. Edit the script or the RTL, "
            f"not this table.")
    power_note = ", ".join(f"{power[macro]:g} mW an active ``{macro}``" for macro in sorted(power))
    paragraph = textwrap.wrap(
        f"The macro power is the specification's estimate ({power_note}). A group marches "
        f"{length['words']} words with {length['operations']} operations each, one a cycle, so it takes "
        f"{length['words']} x {length['operations']} = {length['group']:,} cycles. "
        + " ".join(f"The ``{macro}`` has {count} words and ignores the others." for macro, count in words.items()
                   if count < length["words"]), width=119, break_on_hyphens=False)
    return {
        "registers": [note, ""] + table_text(["Address", "Register", "Bits", "Field", "Access", "Reset", "Meaning"],
                                             register_rows),
        "fail": [note, ""] + table_text(["Bit", "Macro instance", "Macro", "Holds", "Group"], fail_rows),
        "groups": [note, ""] + table_text(["Group", "Macros", "Count", "Macro power (estimate)", "Cycles"],
                                          group_rows) + [""] + paragraph,
        "length": [note, "",
                   f"``CYCLES`` = 1 + {num_groups} x {length['group']:,} + {length['drain']} = "
                   f"{length['total']:,} ``clk`` cycles. It saturates at {length['saturate']:,}."],
    }


def update(path, blocks):
    text = path.read_text()
    for name, lines in blocks.items():
        begin = f".. begin {GENERATOR} {name}"
        end = f".. end {GENERATOR} {name}"
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"bist_map: {path}: region {name} is not marked exactly once")
        text = pattern.sub(lambda _: "\n".join([begin, ""] + lines + ["", end]), text)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", default=TARGETS, help="documents with marked regions")
    parser.add_argument("--root", default=str(ROOT),
                        help="tree whose rtl/ is read and whose documents are written, such as a patched copy of "
                             "the checkout (default: the checkout); the limits are always the checkout's")
    args = parser.parse_args()
    global SOURCE
    SOURCE = Path(args.root).resolve()
    try:
        top = read("mxiq.sv")
        num_banks = integer(find(r"parameter\s+int\s+NUM_BANKS\s*=\s*([^;,\s]+)", top, "mxiq.sv").group(1),
                            "NUM_BANKS")
        blocks = regions(num_banks)
    except MapError as error:
        sys.exit(f"bist_map: {error}")
    for name in args.files:
        path = SOURCE / name
        if not path.exists():
            sys.exit(f"bist_map: {path} is missing")
        before = path.read_text()
        found = [block for block in blocks if f".. begin {GENERATOR} {block}" in before]
        if not found:
            sys.exit(f"bist_map: {name} has no marked region")
        update(path, {block: blocks[block] for block in found})
        print(f"bist_map: {name}: {', '.join(found)}{'' if path.read_text() != before else ' (unchanged)'}")


if __name__ == "__main__":
    main()
