#!/usr/bin/env python3
"""Layer RC fit and summaries for scripts/rc_correlation.tcl. Together they
generate the figures of "RC correlation on run 12"."""

import argparse
import os
import re
import sys

import numpy as np

METALS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
CUTS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']
DOMINANT_SHARE = 0.9
MIN_LENGTH_UM = 1.0
ESTIMATES = ['global_route', 'global_route_fitted_c', 'global_route_fitted']
NEAR_CRITICAL_PS = 100.0


def fail(message):
    sys.exit('rc_correlation.py: ' + message)


def read_set_rc(path):
    """Per-layer values of setRC.tcl in ohm/um, fF/um and ohm per via"""
    layers, vias = {}, {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0] != 'set_layer_rc':
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if '-layer' in options:
                layers[options['-layer']] = (1000 * float(options['-resistance']),
                                             float(options['-capacitance']))
            elif '-via' in options:
                vias[options['-via']] = 1000 * float(options['-resistance'])
            else:
                fail(f'unparsed line in {path}: {line.strip()}')
    for name in METALS:
        if name not in layers:
            fail(f'{path} gives no RC for {name}')
    return layers, vias


def unit_scale(words, base):
    scale = {'F': 1e15, 'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}
    if words[2].upper() not in scale:
        fail(f'unknown SPEF unit {" ".join(words)}')
    return float(words[1]) * scale[words[2].upper()] / base


def read_spef(path):
    """Net name to (total cap fF, coupling cap fF, summed resistance ohm)"""
    names, nets = {}, {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == '*C_UNIT':
                cap_scale = unit_scale(words, 1.0)
            elif key == '*R_UNIT':
                res_scale = unit_scale(words, 1.0)
            elif key == '*NAME_MAP':
                section = 'map'
            elif key == '*D_NET':
                name = words[1]
                name = names.get(name, name).replace('\\', '')
                current = [float(words[2]) * cap_scale, 0.0, 0.0]
                nets[name] = current
                section = None
            elif key in ('*PORTS', '*CONN', '*CAP', '*RES'):
                section = key
            elif key == '*END':
                section, current = None, None
            elif section == 'map' and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
            elif section == '*CAP' and len(words) == 4:
                current[1] += float(words[3]) * cap_scale
            elif section == '*RES' and len(words) == 4:
                current[2] += float(words[3]) * res_scale
            elif section in ('*CAP', '*RES') and len(words) != 3:
                fail(f'unparsed line in {path}: {line.strip()}')
    if not nets or cap_scale is None or res_scale is None:
        fail(f'no nets or units in {path}')
    return nets


def read_routed(path):
    rows = {}
    with open(path) as source:
        header = source.readline().split()
        for line in source:
            words = line.split('\t')
            if len(words) != len(header):
                fail(f'unparsed line in {path}: {line.strip()}')
            row = dict(zip(header, words))
            rows[row['net'].replace('\\', '')] = row
    return rows


def join_nets(routed, extracted):
    """Matrices over the nets routed and extracted, above the length floor"""
    names, lengths, vias, pins, types = [], [], [], [], []
    for name, row in routed.items():
        length = [float(row[layer]) for layer in METALS]
        if sum(length) < MIN_LENGTH_UM or name not in extracted:
            continue
        names.append(name)
        lengths.append(length)
        vias.append([float(row[cut]) for cut in CUTS])
        pins.append(float(row['pins']))
        types.append(row['type'])
    missing = sum(1 for name in routed if name not in extracted)

    # The fit covers M2 to M7, so wire elsewhere must be negligible
    outside = sum(float(row[layer]) for row in routed.values() for layer in ('M1', 'M8', 'M9'))
    inside = sum(float(row[layer]) for row in routed.values() for layer in METALS)
    if outside > 0.001 * inside:
        fail(f'{outside:.0f} um of routed wire on M1, M8 or M9')
    return (names, np.array(lengths), np.array(vias), np.array(pins), types, missing)


def least_squares(columns, target):
    solution, *_ = np.linalg.lstsq(columns, target, rcond=None)
    residual = target - columns @ solution
    r2 = 1 - (residual @ residual) / ((target - target.mean()) @ (target - target.mean()))
    return solution, r2, np.sqrt(np.mean(residual ** 2))


def fit(args):
    layers, via_rc = read_set_rc(args.set_rc)
    routed = read_routed(args.routed)
    extracted = read_spef(args.spef)
    names, lengths, vias, pins, types, missing = join_nets(routed, extracted)
    cap = np.array([extracted[name][0] for name in names])
    coupling = np.array([extracted[name][1] for name in names])
    res = np.array([extracted[name][2] for name in names])
    set_c = np.array([layers[layer][1] for layer in METALS])
    set_r = np.array([layers[layer][0] for layer in METALS])
    set_v = np.array([via_rc.get(cut, 0.0) for cut in CUTS])

    # Capacitance: per length with via and pin terms, and per length alone
    # (what set_layer_rc can carry)
    full, full_r2, full_rms = least_squares(np.hstack([lengths, vias.sum(1, keepdims=True),
                                                       pins[:, None]]), cap)
    plain, plain_r2, plain_rms = least_squares(lengths, cap)

    # Resistance: per length with the via counts free, and with the vias held
    # at the setRC values
    res_full, res_r2, res_rms = least_squares(np.hstack([lengths, vias]), res)
    res_plain, res_plain_r2, res_plain_rms = least_squares(lengths, res - vias @ set_v)

    # Nets routed mostly on one layer
    total = lengths.sum(1)
    dominant = {}
    for index, layer in enumerate(METALS):
        mask = (lengths[:, index] >= DOMINANT_SHARE * total) & (total >= 5.0)
        count = int(mask.sum())
        if count < 20:
            dominant[layer] = (count, float('nan'), float('nan'))
            continue
        c_ratio = cap[mask].sum() / (lengths[mask] @ set_c).sum()
        r_ratio = (res[mask] - vias[mask] @ set_v).sum() / (lengths[mask] @ set_r).sum()
        dominant[layer] = (count, c_ratio, r_ratio)

    with open(os.path.join(args.out, 'layer_fit.txt'), 'w') as report:
        report.write(f'nets fitted {len(names)} (routed length >= {MIN_LENGTH_UM} um), '
                     f'routed nets not in the SPEF {missing}\n')
        report.write(f'total wire cap: extracted {cap.sum():.1f} fF, setRC x routed length '
                     f'{(lengths @ set_c).sum():.1f} fF, ratio {cap.sum() / (lengths @ set_c).sum():.3f}\n')
        report.write(f'coupling share of extracted cap {coupling.sum() / cap.sum():.3f}\n')
        report.write(f'total wire res: extracted {res.sum():.0f} ohm, setRC x routed length + vias '
                     f'{(lengths @ set_r + vias @ set_v).sum():.0f} ohm, ratio '
                     f'{res.sum() / (lengths @ set_r + vias @ set_v).sum():.3f}\n')
        report.write(f'cap fit with via and pin terms: r2 {full_r2:.4f} rms {full_rms:.3f} fF, '
                     f'per via {full[-2]:.4f} fF, per pin {full[-1]:.4f} fF\n')
        report.write(f'cap fit per length only: r2 {plain_r2:.4f} rms {plain_rms:.3f} fF\n')
        report.write(f'res fit with via counts free: r2 {res_r2:.4f} rms {res_rms:.1f} ohm, per via '
                     + ' '.join(f'{cut} {value:.2f}' for cut, value in zip(CUTS, res_full[len(METALS):]))
                     + '\n')
        report.write(f'res fit with setRC vias: r2 {res_plain_r2:.4f} rms {res_plain_rms:.1f} ohm\n')
        report.write('layer routed_um setRC_c fit_c ratio fit_c_only ratio dominant_nets dominant_c_ratio '
                     'setRC_r fit_r ratio fit_r_setvia ratio dominant_r_ratio\n')
        for index, layer in enumerate(METALS):
            count, c_ratio, r_ratio = dominant[layer]
            report.write(f'{layer} {lengths[:, index].sum():.0f} {set_c[index]:.4f} {full[index]:.4f} '
                         f'{full[index] / set_c[index]:.3f} {plain[index]:.4f} {plain[index] / set_c[index]:.3f} '
                         f'{count} {c_ratio:.3f} {set_r[index]:.2f} {res_full[index]:.2f} '
                         f'{res_full[index] / set_r[index]:.3f} {res_plain[index]:.2f} '
                         f'{res_plain[index] / set_r[index]:.3f} {r_ratio:.3f}\n')

    # Fitted values in setRC units (kohm/um, fF/um); M1 keeps its value
    # because no signal wire runs on it
    with open(os.path.join(args.out, 'fitted_rc.tcl'), 'w') as tcl:
        tcl.write('# Generated by scripts/rc_correlation.py from extraction, per length only\n')
        for index, layer in enumerate(METALS):
            tcl.write(f'set_layer_rc -layer {layer} -resistance {res_plain[index] / 1000:.5e} '
                      f'-capacitance {plain[index]:.5e}\n')
    with open(os.path.join(args.out, 'fitted_c.tcl'), 'w') as tcl:
        tcl.write('# Generated by scripts/rc_correlation.py, setRC resistance, capacitance from extraction\n')
        for index, layer in enumerate(METALS):
            tcl.write(f'set_layer_rc -layer {layer} -resistance {set_r[index] / 1000:.5e} '
                      f'-capacitance {plain[index]:.5e}\n')
    sys.stdout.write(open(os.path.join(args.out, 'layer_fit.txt')).read())


def read_paths(path):
    """Summary line and, per watched endpoint, slack, arrival, required and
    the launch and capture clock pin arrivals"""
    text = open(path).read()
    summary = re.search(r'^summary \S+ worst (\S+) tns (\S+) failing (\d+)', text, re.M)
    if not summary:
        fail(f'no summary in {path}')
    paths = {}
    for block in re.split(r'\n(?=Startpoint: )', text)[1:]:
        if 'Path Group: clk\n' not in block:
            continue
        endpoint = re.search(r'Endpoint: (\S+)', block)
        slack = re.search(r'(-?\d+\.\d+)\s+slack \(', block)
        arrival = re.search(r'(-?\d+\.\d+)\s+data arrival time', block)
        required = re.search(r'(-?\d+\.\d+)\s+data required time', block)
        clocks = re.findall(r'(-?\d+\.\d+) [\^v] \S+/CLK \(', block)
        if not (endpoint and slack and arrival and required) or len(clocks) < 2:
            fail(f'unparsed path in {path} ({endpoint.group(1) if endpoint else "no endpoint"})')
        launch = block[:block.index('data arrival time')]
        launch = launch[launch.index('/CLK ('):]
        nets = re.findall(r'^\s*(?:-?[\d.]+\s+)*(\S+) \(net\)$', launch, re.M)
        paths[endpoint.group(1)] = {
            'nets': [net.replace('\\', '') for net in nets],
            'slack': float(slack.group(1)), 'arrival': float(arrival.group(1)),
            'required': float(required.group(1)), 'launch': float(clocks[0]),
            'capture': float(clocks[-1])}
    return [float(value) for value in summary.groups()], paths


def read_endpoints(path):
    slack = {}
    with open(path) as source:
        for line in source:
            words = line.split('\t')
            if len(words) != 2:
                fail(f'unparsed line in {path}: {line.strip()}')
            pin = words[0].replace('\\', '')
            slack[pin] = min(float(words[1]), slack.get(pin, float('inf')))
    if not slack:
        fail(f'no endpoints in {path}')
    return slack


def summary(args):
    layers, _ = read_set_rc(args.set_rc)
    routed = read_routed(args.routed)
    extracted = read_spef(args.spef)
    estimates = {label: read_spef(os.path.join(args.out, label + '.spef'))
                 for label in ESTIMATES}
    lines = []

    # Net totals under each estimate, over the nets that all of them hold
    common = [name for name, row in routed.items()
              if name in extracted and all(name in spef for spef in estimates.values())
              and sum(float(row[layer]) for layer in METALS) >= MIN_LENGTH_UM]
    set_c = np.array([layers[layer][1] for layer in METALS])
    routed_c = np.array([[float(routed[name][layer]) for layer in METALS] for name in common]) @ set_c
    spef_c = np.array([extracted[name][0] for name in common])
    lines.append(f'nets compared {len(common)}')
    lines.append(f'wire cap total: extracted {spef_c.sum():.0f} fF, setRC x routed length {routed_c.sum():.0f} fF')
    for label, spef in estimates.items():
        estimate_c = np.array([spef[name][0] for name in common])
        estimate_r = np.array([spef[name][2] for name in common])
        spef_r = np.array([extracted[name][2] for name in common])
        lines.append(f'{label}: cap total {estimate_c.sum():.0f} fF, extracted/estimate '
                     f'{spef_c.sum() / estimate_c.sum():.3f}, median per net '
                     f'{np.median(spef_c / np.maximum(estimate_c, 1e-6)):.3f}; res total '
                     f'{estimate_r.sum():.0f} ohm, extracted/estimate {spef_r.sum() / estimate_r.sum():.3f}')
    estimate_c = np.array([estimates['global_route'][name][0] for name in common])
    lines.append(f'global_route estimate/(setRC x routed length) cap {estimate_c.sum() / routed_c.sum():.3f}')

    # By routed length and net type, every net that all of them hold
    every = [name for name in routed
             if name in extracted and all(name in spef for spef in estimates.values())]
    length = np.array([sum(float(routed[name][layer]) for layer in METALS) for name in every])
    clock = np.array([routed[name]['type'] == 'CLOCK' for name in every])
    spef_c = np.array([extracted[name][0] for name in every])
    spef_r = np.array([extracted[name][2] for name in every])
    routed_c = np.array([[float(routed[name][layer]) for layer in METALS] for name in every]) @ set_c
    estimate_c = np.array([estimates['global_route'][name][0] for name in every])
    estimate_r = np.array([estimates['global_route'][name][2] for name in every])
    lines.append('class nets routed_um extracted_fF setRC_routed_fF global_route_fF extracted/global_route '
                 'extracted_ohm global_route_ohm ratio')
    bins = [(0, 1), (1, 5), (5, 20), (20, 50), (50, 1e9)]
    classes = [(f'signal {low:g}-{high:g} um', ~clock & (length >= low) & (length < high)) for low, high in bins]
    classes += [('clock', clock), ('all', np.ones(len(every), bool))]
    for name, mask in classes:
        lines.append(f'{name} {int(mask.sum())} {length[mask].sum():.0f} {spef_c[mask].sum():.0f} '
                     f'{routed_c[mask].sum():.0f} {estimate_c[mask].sum():.0f} '
                     f'{spef_c[mask].sum() / max(estimate_c[mask].sum(), 1e-9):.3f} {spef_r[mask].sum():.0f} '
                     f'{estimate_r[mask].sum():.0f} {spef_r[mask].sum() / max(estimate_r[mask].sum(), 1e-9):.3f}')

    # Paths, in ps
    path_nets = {}
    for label in ESTIMATES + ['extracted']:
        (worst, tns, failing), paths = read_paths(os.path.join(args.out, f'paths_{label}.rpt'))
        lines.append(f'{label}: worst {worst:.1f} ps, tns {tns:.1f} ps, failing {failing:.0f}')
        for endpoint, path in paths.items():
            lines.append(f'  {endpoint}: slack {path["slack"]:.1f} arrival {path["arrival"]:.1f} '
                         f'required {path["required"]:.1f} launch clock {path["launch"]:.1f} '
                         f'capture clock {path["capture"]:.1f} data path '
                         f'{path["arrival"] - path["launch"]:.1f}')
            if label == 'extracted':
                path_nets[endpoint] = path['nets']

    # Nets of the extracted worst paths under each estimate
    for endpoint, nets in path_nets.items():
        lines.append(f'nets to {endpoint}: net routed_um(M2..M7) vias extracted_fF setRC_routed_fF '
                     + ' '.join(f'{label}_fF' for label in ESTIMATES))
        for net in nets:
            if net not in routed or net not in extracted:
                fail(f'path net {net} not routed or not extracted')
            length = [float(routed[net][layer]) for layer in METALS]
            lines.append(f'  {net} {"/".join(f"{value:.1f}" for value in length)} '
                         f'{sum(int(routed[net][cut]) for cut in CUTS)} {extracted[net][0]:.2f} '
                         f'{np.array(length) @ set_c:.2f} '
                         + ' '.join(f'{estimates[label][net][0]:.2f}' for label in ESTIMATES))

    # Endpoint slack under each estimate against extraction, near-critical
    # endpoints only
    extracted_slack = read_endpoints(os.path.join(args.out, 'endpoints_extracted.tsv'))
    near = [pin for pin, slack in extracted_slack.items() if slack < NEAR_CRITICAL_PS]
    lines.append(f'endpoints below {NEAR_CRITICAL_PS:g} ps extracted: {len(near)}, failing extracted: '
                 f'{sum(1 for pin in near if extracted_slack[pin] < 0)}')
    lines.append('estimate mean_ps sigma_ps p50 p90 p99 max (estimate minus extracted slack); '
                 'failing extracted that pass the estimate with margins 0/20/40/60 ps')
    for label in ESTIMATES:
        slack = read_endpoints(os.path.join(args.out, f'endpoints_{label}.tsv'))
        missing = [pin for pin in near if pin not in slack]
        if missing:
            fail(f'{len(missing)} endpoints without slack under {label}, first {missing[0]}')
        delta = np.array([slack[pin] - extracted_slack[pin] for pin in near])
        failing = [pin for pin in near if extracted_slack[pin] < 0]
        escapes = [sum(1 for pin in failing if slack[pin] >= margin) for margin in (0, 20, 40, 60)]
        worst_pin = max(failing, key=lambda pin: slack[pin] - extracted_slack[pin])
        lines.append(f'{label} {delta.mean():.1f} {delta.std():.1f} '
                     + ' '.join(f'{np.percentile(delta, q):.1f}' for q in (50, 90, 99))
                     + f' {delta.max():.1f}; ' + '/'.join(str(count) for count in escapes)
                     + f'; largest over failing {slack[worst_pin] - extracted_slack[worst_pin]:.1f} at {worst_pin}')
    with open(os.path.join(args.out, 'summary.txt'), 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['fit', 'summary'])
    parser.add_argument('--routed', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--set-rc', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    fit(args) if args.step == 'fit' else summary(args)


if __name__ == '__main__':
    main()
