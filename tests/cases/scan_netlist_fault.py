#!/usr/bin/env python3
# ============================================================================
# scan_netlist_fault.py : netlist copy with one scan fault
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan fault: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def instance_span(text, name):
    """Start and end of the statement that instances the named cell."""
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        fail(f"no instance {name}")
    return match.start(), match.end()


def replace_pin(text, start, end, pin, value):
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", f".{pin}({value})", statement)
    if count != 1:
        fail(f"{count} {pin} pins in '{statement[:80]}'")
    return text[:start] + changed + text[end:]


# A link cut: the flop in the middle of the chain takes a constant in place of
# its neighbour, so every bit ahead of it is lost.
def cut_link(text, options):
    chain = [line.split(None, 1)[1].replace("\\", "").strip()
             for line in Path(options.chains).read_text().splitlines()
             if line.split(None, 1)[0] == str(options.chain)]
    if len(chain) < 3:
        fail(f"chain {options.chain} has {len(chain)} flops")
    flop = chain[len(chain) // 2]
    start, end = instance_span(text, flop)
    print(f"scan fault: chain {options.chain} cut ahead of {flop}, flop {len(chain) // 2} of {len(chain)}")
    return replace_pin(text, start, end, "SCD", "1'b0")


# The reset root's test-mode multiplexer held on its synchronizer, which is
# made of scan flops: the fault that the second flop of that synchronizer
# resets the whole level while shifting.
# Repair may put buffers between the synchronizer and the multiplexer, so
# the nets behind any chain of buffers count as the synchronizer's.
def buffered_nets(text, net):
    buffers = {}
    for match in re.finditer(r"^\s*sg13g2_buf_\d+\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]*)\s*\)", match.group(1)))
        if "A" in pins and "X" in pins:
            buffers.setdefault(pins["A"].strip(), []).append(pins["X"].strip())
    nets = [net]
    for current in nets:
        nets.extend(output for output in buffers.get(current, []) if output not in nets)
    return nets


# Synthesis may put the synchronizer on either data input, with the select
# inverted to match, so the select is held on whichever input takes it.
def bypass_off(text, options):
    sources = buffered_nets(text, escaped(options.synchronizer).strip())
    net = "(?:" + "|".join(re.escape(name) + r"\s*" for name in sources) + ")"
    matches = [(match, pin) for pin in ("A0", "A1")
               for match in re.finditer(r"^\s*sg13g2_mux2_\d+\s+\S+\s*\((?:(?!\);).)*?\." + pin + r"\(" + net
                                        + r"\).*?\);", text, re.M | re.S)]
    if len(matches) != 1:
        fail(f"{len(matches)} multiplexers take {options.synchronizer} on a data input")
    match, pin = matches[0]
    print(f"scan fault: reset bypass after {options.synchronizer} held off, select held on {pin}")
    return replace_pin(text, match.start(), match.end(), "S", "1'b0" if pin == "A0" else "1'b1")


def main():
    parser = argparse.ArgumentParser(description="write a netlist copy with one scan fault")
    parser.add_argument("fault", choices=["cut-link", "bypass-off"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chains", help="chain list, for cut-link")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--synchronizer", help="reset synchronizer output net, for bypass-off")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    if options.fault == "cut-link":
        if not options.chains:
            fail("cut-link needs --chains")
        text = cut_link(text, options)
    else:
        if not options.synchronizer:
            fail("bypass-off needs --synchronizer")
        text = bypass_off(text, options)
    Path(options.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(options.copy).write_text(text)


if __name__ == "__main__":
    main()
