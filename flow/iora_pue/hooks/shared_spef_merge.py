#!/usr/bin/env python3
"""Parasitics of a routed database after an ECO's edits, as one SPEF.

A net keeps its extracted parasitics where its pins are still the ones that the extraction
saw; a net that an edit changed (a pin added, taken off, or a new driver) or made new takes
the estimate. The timer holds one set of parasitics, and a net whose pins no longer match its
extracted network is timed as an ideal wire, so without this an edit to a long net hides it.

EXTRACTED is the routed database's SPEF, ESTIMATED the SPEF that estimate_parasitics wrote for
the edited database (one corner), PINS a file with one line per net of the edited database:
the net's name, then its pins as INSTANCE:PIN or PORT. The output is written in the estimate's
units, with full names. EDITED, where given, gets the names of the nets that did not keep their
extracted parasitics, one a line: a routed net among them no longer matches its wires (a pin
that an edit put on it is not on them), so the caller routes it again.

usage: shared_spef_merge.py EXTRACTED ESTIMATED PINS OUT [EDITED]
"""
import re
import sys

UNIT_SCALE = {"NS": 1e-9, "PS": 1e-12, "FS": 1e-15,
              "PF": 1e-12, "FF": 1e-15, "F": 1.0,
              "OHM": 1.0, "KOHM": 1e3}
TOKEN = re.compile(r"\*(\d+)")


def plain(name):
    """A name as the timer reads it: escapes taken out."""
    return name.replace("\\", "")


def read_spef(path):
    """Header lines, units, name map and D_NET blocks (name -> lines) of a SPEF."""
    header = []
    units = {}
    name_map = {}
    nets = {}
    order = []
    section = "header"
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                name = name_map.get(fields[1], fields[1])
                current = [line]
                nets[plain(name)] = current
                order.append(plain(name))
                continue
            if section == "header":
                match = re.match(r"\*(T|C|R)_UNIT\s+(\S+)\s+(\S+)", line)
                if match:
                    units[match.group(1)] = float(match.group(2)) * UNIT_SCALE[match.group(3).upper()]
                header.append(line)
            elif section == "map":
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    name_map["*" + match.group(1)] = match.group(2)
            elif section == "nets" and current is not None:
                current.append(line)
                if line.startswith("*END"):
                    current = None
    for key in ("T", "C", "R"):
        if key not in units:
            sys.exit("shared_spef_merge.py: %s has no %s_UNIT" % (path, key))
    return header, units, name_map, nets, order


def conn_pins(block, name_map):
    """The pins of a D_NET's *CONN section, with full plain names."""
    pins = set()
    in_conn = False
    for line in block:
        if line.startswith("*CONN"):
            in_conn = True
            continue
        if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
            in_conn = False
            continue
        if in_conn:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("*I", "*P"):
                pins.add(plain(TOKEN.sub(lambda m: name_map.get(m.group(0), m.group(0)), fields[1])))
    return pins


def convert(block, name_map, c_scale, r_scale):
    """A D_NET block with full names and values in the output's units."""
    out = []
    part = None
    for line in block:
        text = TOKEN.sub(lambda m: name_map.get(m.group(0), m.group(0)), line)
        if line.startswith("*D_NET"):
            fields = text.split()
            out.append("*D_NET %s %.6g\n" % (fields[1], float(fields[2]) * c_scale))
            continue
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES"):
            part = "res"
        elif line.startswith("*END"):
            part = None
        elif part in ("cap", "res"):
            fields = text.split()
            if fields:
                scale = c_scale if part == "cap" else r_scale
                fields[-1] = "%.6g" % (float(fields[-1]) * scale)
                out.append(" ".join(fields) + "\n")
                continue
        out.append(text)
    return out


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__.strip().splitlines()[-1])
    extracted_path, estimated_path, pins_path, out_path = sys.argv[1:5]
    edited_path = sys.argv[5] if len(sys.argv) == 6 else None
    edited = []
    _, ext_units, ext_map, ext_nets, _ = read_spef(extracted_path)
    est_header, est_units, est_map, est_nets, est_order = read_spef(estimated_path)
    c_scale = ext_units["C"] / est_units["C"]
    r_scale = ext_units["R"] / est_units["R"]

    current = {}
    with open(pins_path) as pins_file:
        for line in pins_file:
            fields = line.split()
            if fields:
                current[plain(fields[0])] = {plain(pin) for pin in fields[1:]}
    if not current:
        sys.exit("shared_spef_merge.py: %s lists no net" % pins_path)

    kept = 0
    estimated = 0
    ideal = 0
    with open(out_path, "w") as out:
        out.write("// Written by flow/iora_pue/hooks/shared_spef_merge.py from %s and %s\n" % (extracted_path, estimated_path))
        out.writelines(est_header)
        for name, pins in current.items():
            block = ext_nets.get(name)
            if block is not None and conn_pins(block, ext_map) == pins:
                out.writelines(convert(block, ext_map, c_scale, r_scale))
                kept += 1
            elif name in est_nets:
                out.writelines(convert(est_nets[name], est_map, 1.0, 1.0))
                estimated += 1
                edited.append(name)
            else:
                ideal += 1
                edited.append(name)
            out.write("\n")
    if edited_path is not None:
        with open(edited_path, "w") as edited_file:
            edited_file.writelines(name + "\n" for name in edited)
    print("shared_spef_merge.py: %d nets keep their extracted parasitics, %d take the estimate, %d have neither"
          % (kept, estimated, ideal))


if __name__ == "__main__":
    main()
