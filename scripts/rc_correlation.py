#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py : estimated against extracted nets, layers and paths
# ============================================================================

import collections
import json
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Platform values of setRC.tcl (kohm/um, fF/um)
PLATFORM = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}

UNITS = {"PS": 1.0, "NS": 1e3, "FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path, wanted):
    """Total cap (fF), total resistance (ohm) and Elmore delay (ps) per load."""
    text = open(path).read()
    cap_unit = UNITS[re.search(r"\*C_UNIT 1 (\w+)", text).group(1)]
    res_unit = UNITS[re.search(r"\*R_UNIT 1 (\w+)", text).group(1)]
    first_net = text.find("*D_NET")
    names = {}
    map_start = text.find("*NAME_MAP")
    if map_start >= 0:
        for line in text[map_start:first_net].splitlines()[1:]:
            parts = line.split()
            if len(parts) == 2:
                names[parts[0]] = parts[1]

    def unmap(token):
        key, colon, pin = token.replace("\\", "").partition(":")
        return names.get(key, key).replace("\\", "") + colon + pin

    nets = {}
    for block in text[first_net:].split("*D_NET ")[1:]:
        header, _, body = block.partition("\n")
        net_token, total = header.split()[:2]
        net = unmap(net_token)
        if net not in wanted:
            continue
        driver, loads, section = None, [], None
        caps = collections.defaultdict(float)
        edges = collections.defaultdict(list)
        resistance = 0.0
        for line in body.splitlines():
            parts = line.split()
            if not parts:
                continue
            if parts[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = parts[0]
            elif section == "*CONN":
                node = unmap(parts[1])
                drives = parts[2] == ("O" if parts[0] == "*I" else "I")
                if drives and driver is None:
                    driver = node
                else:
                    loads.append(node)
            elif section == "*CAP":
                caps[unmap(parts[1])] += float(parts[-1]) * cap_unit
            elif section == "*RES":
                a, b = unmap(parts[1]), unmap(parts[2])
                value = float(parts[3]) * res_unit
                resistance += value
                edges[a].append((b, value))
                edges[b].append((a, value))

        # Elmore delay over a spanning tree from the driver
        delays = {}
        if driver in edges:
            order, parent = [driver], {driver: (None, 0.0)}
            for node in order:
                for other, value in edges[node]:
                    if other not in parent:
                        parent[other] = (node, value)
                        order.append(other)
            downstream = {node: caps[node] for node in order}
            for node in reversed(order[1:]):
                downstream[parent[node][0]] += downstream[node]
            elmore = {driver: 0.0}
            for node in order[1:]:
                up, value = parent[node]
                elmore[node] = elmore[up] + value * downstream[node] * 1e-3
            delays = {load: elmore[load] for load in loads if load in elmore}
        nets[net] = dict(cap=float(total) * cap_unit, res=resistance, delays=delays)
    return nets


# ----------------------------------------------------------------------------
# Session outputs
# ----------------------------------------------------------------------------

def read_lengths(path, tool):
    lengths = {}
    for line in open(path):
        parts = line.split()
        if parts[0] == tool + ":":
            lengths[parts[1].replace("\\", "")] = np.array([float(value) for value in parts[6:12]])
    return lengths


def read_paths(path):
    paths = {}
    for check in json.load(open(path))["checks"]:
        launch = check.get("source_clock_path") or [{"arrival": 0.0}]
        capture = check.get("target_clock_path") or [{"arrival": 0.0}]
        data = check["source_path"]
        paths[check["endpoint"]] = dict(
            slack=check["slack"] * 1e12,
            launch=launch[-1]["arrival"] * 1e12,
            data=(data[-1]["arrival"] - data[0]["arrival"]) * 1e12,
            capture=capture[-1]["arrival"] * 1e12,
            nets={point["net"] for key in ("source_clock_path", "source_path", "target_clock_path")
                  for point in check.get(key, []) if "net" in point})
    return paths


def read_endpoints(path):
    slacks = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)", line)
        if match:
            name, slack = match.group(1), float(match.group(2))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------

def nonnegative_fit(lengths, totals):
    active = list(range(lengths.shape[1]))
    while True:
        values = np.zeros(lengths.shape[1])
        values[active] = np.linalg.lstsq(lengths[:, active], totals, rcond=None)[0]
        negative = [index for index in active if values[index] < 0]
        if not negative:
            return values
        active.remove(min(negative, key=lambda index: values[index]))


def net_table(title, nets, estimate, extract, grt, drt):
    nets = sorted(n for n in nets if n in estimate and n in extract and n in grt and n in drt)
    cap_est = np.array([estimate[n]["cap"] for n in nets])
    cap_ext = np.array([extract[n]["cap"] for n in nets])
    res_est = np.array([estimate[n]["res"] for n in nets])
    res_ext = np.array([extract[n]["res"] for n in nets])
    grt_lengths = np.array([grt[n] for n in nets])
    drt_lengths = np.array([drt[n] for n in nets])
    elmore = np.array([(delay, extract[n]["delays"][load]) for n in nets
                       for load, delay in estimate[n]["delays"].items()
                       if load in extract[n]["delays"]])

    print(f"\n{title}: {len(nets)} nets, {len(elmore)} driver-to-load arcs")
    print(f"  wire cap  {cap_est.sum():9.0f} fF  -> {cap_ext.sum():9.0f} fF  ratio {cap_ext.sum() / cap_est.sum():.3f}")
    print(f"  wire res  {res_est.sum() / 1e3:9.0f} kohm -> {res_ext.sum() / 1e3:9.0f} kohm ratio {res_ext.sum() / res_est.sum():.3f}")
    print(f"  Elmore    {elmore[:, 0].mean():9.3f} ps  -> {elmore[:, 1].mean():9.3f} ps  ratio {elmore[:, 1].sum() / elmore[:, 0].sum():.3f}")

    # The estimate's via and pin-stub resistance is what its wires leave over
    wire_res = grt_lengths @ np.array([PLATFORM[layer][0] * 1e3 for layer in LAYERS])
    via_res = res_est - wire_res
    cap_routed = nonnegative_fit(drt_lengths, cap_ext)
    cap_guide = nonnegative_fit(grt_lengths, cap_ext)
    res_routed = nonnegative_fit(drt_lengths, res_ext)
    res_guide = nonnegative_fit(grt_lengths, res_ext - via_res)
    print("  layer  grt um  drt um  drt/grt   C routed  C guide  ratio   R routed  R guide  ratio")
    for index, layer in enumerate(LAYERS):
        res0, cap0 = PLATFORM[layer][0] * 1e3, PLATFORM[layer][1]
        guide, routed = grt_lengths[:, index].sum(), drt_lengths[:, index].sum()
        print(f"  {layer}  {guide:8.0f} {routed:7.0f}  {routed / max(guide, 1e-9):6.2f}"
              f"   {cap_routed[index]:7.4f}  {cap_guide[index]:7.4f}  {cap_guide[index] / cap0:5.2f}"
              f"   {res_routed[index]:7.2f}  {res_guide[index]:7.2f}  {res_guide[index] / res0:5.2f}")


def compare_paths(estimate_dir, route_dir, count):
    estimate = read_paths(f"{estimate_dir}/setup_paths.json")
    extract = read_paths(f"{route_dir}/setup_paths.json")
    worst = sorted(extract, key=lambda name: extract[name]["slack"])[:count]
    print(f"\n{count} worst setup endpoints, extracted minus estimated (ps)")
    print(f"  {'endpoint':56s} {'est':>7s} {'ext':>7s} {'slack':>6s} {'launch':>6s} {'data':>6s} {'capture':>7s}")
    rows = []
    for name in worst:
        a, b = estimate.get(name), extract[name]
        if a is None:
            print(f"  {name[-56:]:56s} not among the estimate's paths")
            continue
        row = [b[key] - a[key] for key in ("slack", "launch", "data", "capture")]
        rows.append(row)
        print(f"  {name[-56:]:56s} {a['slack']:7.1f} {b['slack']:7.1f} " + " ".join(f"{value:6.1f}" for value in row))
    rows = np.array(rows)
    print("  mean" + " " * 69 + " ".join(f"{value:6.1f}" for value in rows.mean(axis=0)))

    for kind in ("setup", "hold"):
        a = read_endpoints(f"{estimate_dir}/{kind}_endpoints.txt")
        b = read_endpoints(f"{route_dir}/{kind}_endpoints.txt")
        for size in (20, 200):
            worst = sorted(b, key=b.get)[:size]
            differences = np.array([a[name] - b[name] for name in worst if name in a])
            print(f"{kind}, {size} worst extracted endpoints: estimate minus extraction "
                  f"mean {differences.mean():+.1f} ps, range {differences.min():+.1f} to {differences.max():+.1f} ps")
    return estimate


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: rc_correlation.py ESTIMATE_DIR ROUTE_DIR [ROUTE_SPEF]")
    estimate_dir, route_dir = sys.argv[1], sys.argv[2]
    paths = compare_paths(estimate_dir, route_dir, 20)
    if len(sys.argv) == 3:
        return

    clock_nets = set(open(f"{estimate_dir}/clock_nets.txt").read().replace("\\", "").split())
    path_nets = {net.replace("\\", "") for path in paths.values() for net in path["nets"]}
    data_nets = path_nets - clock_nets
    estimate = read_spef(f"{estimate_dir}/estimate_WC.spef", data_nets | clock_nets)
    extract = read_spef(sys.argv[3], data_nets | clock_nets)
    grt = read_lengths(f"{estimate_dir}/wire_length.csv", "grt")
    drt = read_lengths(f"{route_dir}/wire_length.csv", "drt")
    net_table("Data nets of the worst setup paths", data_nets, estimate, extract, grt, drt)
    net_table("Clock nets of the worst setup paths", path_nets & clock_nets, estimate, extract, grt, drt)
    net_table("All clock nets", clock_nets, estimate, extract, grt, drt)

    print("\nWire length of all nets by layer (mm)")
    for title, select in (("signal", lambda n: n not in clock_nets), ("clock", lambda n: n in clock_nets)):
        names = [n for n in grt if n in drt and select(n)]
        guide = sum(grt[n] for n in names) / 1e3
        routed = sum(drt[n] for n in names) / 1e3
        print(f"  {title:6s} " + "  ".join(f"{layer} {g:6.1f} {r:6.1f}" for layer, g, r in zip(LAYERS, guide, routed))
              + f"  total {guide.sum():6.1f} {routed.sum():6.1f}")


if __name__ == "__main__":
    main()
