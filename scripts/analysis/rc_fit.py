# Fits the wire parasitics used for estimates before extraction
# (set_parasitics in flow/common.tcl) to an extracted layout: per routed
# signal or clock net, the routed length on each layer and the via count
# from the database against the net's total capacitance and resistance in
# a SPEF file, by least squares. Not a check and not a stage of the flow.
#
#   openroad -python -exit scripts/analysis/rc_fit.py FINAL.odb FINAL.slow.spef [MIN_UM] [SIGNAL|CLOCK]
#
# Prints the capacitance per um of each layer (with a constant per net),
# the resistance per um of each layer and per via, each layer's share of
# the length, the fits' R2, and what the estimates of the ninth sign-off
# run's flow read against the extraction on the same routes.
import collections
import re
import sys

import numpy as np
import odb

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
OLD_CAP = np.array([0.0001, 0.169121, 0.182832, 0.166454, 0.0857431])  # fF/um
OLD_RES = np.array([8.54576, 2.53519, 1.54329, 0.631424, 0.684051])    # ohm/um
OLD_VIA = 2.0                                                          # ohm


def unescape(name):
    return name.replace('\\', '')


def read_spef(path):
    caps, res, names = {}, collections.defaultdict(float), {}
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if net is None and line.startswith('*') and not line.startswith('*D_NET'):
                match = re.match(r'\*(\d+)\s+(\S+)$', line.strip())
                if match:
                    names['*' + match.group(1)] = match.group(2)
            if line.startswith('*D_NET'):
                fields = line.split()
                net = unescape(names.get(fields[1], fields[1]))
                caps[net] = float(fields[2]) * 1000.0  # pF to fF
                section = None
            elif line.startswith('*RES'):
                section = 'R'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = 'C'
            elif line.startswith('*END'):
                net, section = None, None
            elif section == 'R' and net and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f'unparsed resistance line in {path}: {line.strip()}')
                res[net] += float(fields[3])
    return caps, res


def main():
    db_path, spef_path = sys.argv[1], sys.argv[2]
    min_um = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0
    sig_type = sys.argv[4] if len(sys.argv) > 4 else 'SIGNAL'
    caps, res = read_spef(spef_path)
    if not caps:
        sys.exit(f'no nets in {spef_path}')
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    rows, cap, resistance = [], [], []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != sig_type or net.getWire() is None:
            continue
        name = unescape(net.getName())
        if name not in caps:
            sys.exit(f'routed net {name} is not in {spef_path}')
        lengths, vias = collections.defaultdict(float), 0
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    vias += 1
                else:
                    lengths[shape.shape.getTechLayer().getName()] += \
                        max(shape.shape.getDX(), shape.shape.getDY()) / 1000.0
        if sum(lengths.values()) < max(min_um, 1e-9):
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        cap.append(caps[name])
        resistance.append(res[name])
    if len(rows) < 100:
        sys.exit(f'only {len(rows)} routed nets to fit')
    x, cap, resistance = np.array(rows), np.array(cap), np.array(resistance)
    length = x[:, :5].sum()
    x_cap = np.hstack([x[:, :5], np.ones((len(x), 1))])
    fit_cap, *_ = np.linalg.lstsq(x_cap, cap, rcond=None)
    fit_res, *_ = np.linalg.lstsq(x, resistance, rcond=None)

    def r2(y, fitted):
        return 1 - ((y - fitted) ** 2).sum() / ((y - y.mean()) ** 2).sum()

    print(f'{len(x)} {sig_type} nets of at least {min_um} um, {length:.0f} um routed')
    print('capacitance fF/um:', {k: round(float(v), 4) for k, v in zip(LAYERS + ['per net, fF'], fit_cap)})
    print('resistance ohm/um:', {k: round(float(v), 4) for k, v in zip(LAYERS + ['per via, ohm'], fit_res)})
    print('share of length:', {k: round(float(v), 3) for k, v in zip(LAYERS, x[:, :5].sum(0) / length)})
    print(f'R2: capacitance {r2(cap, x_cap @ fit_cap):.3f}, resistance {r2(resistance, x @ fit_res):.3f}')
    print(f'per um routed, vias included: {resistance.sum() / length:.3f} ohm, {cap.sum() / length:.4f} fF, '
          f'{x[:, 5].sum() / length:.4f} vias')
    print(f'old estimates against the extraction: capacitance {(x[:, :5] @ OLD_CAP).sum() / cap.sum():.3f}, '
          f'resistance {(x[:, :5] @ OLD_RES + x[:, 5] * OLD_VIA).sum() / resistance.sum():.3f}')


main()
