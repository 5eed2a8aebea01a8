#!/usr/bin/env python3
import argparse
import collections
import re


def value(text):
    m = re.fullmatch(r"([-\d.e+]+)([a-z]*)", text.lower())
    if not m:
        raise SystemExit(f"SRAM GATE AREA FAIL: size {text} is not read")
    return float(m.group(1)) * {"": 1.0, "u": 1.0, "n": 1e-3}[m.group(2)]


def main():
    parser = argparse.ArgumentParser(
        description="Print, for each group of input pins of an SRAM macro, the total gate area (W x L, um2) "
                    "behind each pin, the smallest single gate and the source or drain terminals it touches, "
                    "traced down the kit's SPICE netlist.",
        epilog="example: python3 scripts/sram_gate_area.py "
               "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/NAME.spice NAME")
    parser.add_argument("spice", help="the kit's SPICE netlist of the macro")
    parser.add_argument("top", help="top subcircuit of the macro")
    args = parser.parse_args()
    spice, top = args.spice, args.top
    lines = []
    for raw in open(spice):
        raw = raw.rstrip("\n")
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    subckts = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if words[0].upper() == ".SUBCKT":
            current = words[1]
            subckts[current] = {"ports": [w for w in words[2:] if "=" not in w], "inst": []}
        elif words[0].upper() == ".ENDS":
            current = None
        elif current and words[0][0] in "Xx":
            params = {k.lower(): v for k, v in (w.split("=", 1) for w in words[1:] if "=" in w)}
            nodes = [w for w in words[1:] if "=" not in w]
            subckts[current]["inst"].append((nodes[:-1], nodes[-1], params))
    if top not in subckts:
        raise SystemExit(f"SRAM GATE AREA FAIL: no subcircuit {top}")

    gates = collections.defaultdict(list)
    diffusion = collections.Counter()

    def walk(name, pin, net):
        for conns, model, params in subckts[name]["inst"]:
            if "fet" in model:
                drain, gate, source = conns[:3]
                if gate == net:
                    gates[pin].append((value(params["w"]) * value(params["l"]), model))
                diffusion[pin] += (drain == net) + (source == net)
            elif model in subckts:
                for port, conn in zip(subckts[model]["ports"], conns):
                    if conn == net:
                        walk(model, pin, port)
            else:
                raise SystemExit(f"SRAM GATE AREA FAIL: {model} in {name} is neither a transistor nor a subcircuit")

    # The pin directions follow the top subcircuit's header, as *.PININFO
    header = [i for i, line in enumerate(lines) if line.split()[:2] == [".SUBCKT", top]][0]
    info = lines[header + 1].split()
    if not info or info[0] != "*.PININFO":
        raise SystemExit(f"SRAM GATE AREA FAIL: no *.PININFO after the header of {top}")
    inputs = [w[:-2] for w in info[1:] if w.endswith(":I")]
    if not inputs:
        raise SystemExit("SRAM GATE AREA FAIL: no input pins in the *.PININFO line")
    for pin in inputs:
        walk(top, pin, pin)

    groups = collections.OrderedDict()
    for pin in inputs:
        groups.setdefault(re.sub(r"\[\d+\]$", "", pin), []).append(pin)
    print(f"{'pins':10s} {'count':>5s} {'total gate area (um2)':>22s} {'smallest gate':>14s} {'diffusion':>9s}")
    for group, pins in groups.items():
        # The antenna ratio divides by the total gate area on a net, so a
        # figure in the LEF below the total errs on the safe side
        totals = [sum(a for a, _ in gates[p]) for p in pins]
        if not all(totals):
            raise SystemExit(f"SRAM GATE AREA FAIL: a pin of {group} reaches no gate")
        smallest = min(a for p in pins for a, _ in gates[p])
        print(f"{group:10s} {len(pins):5d} {min(totals):10.3f} to {max(totals):7.3f} {smallest:14.3f} "
              f"{sum(diffusion[p] for p in pins):9d}")


if __name__ == "__main__":
    main()
