"""Setup slack by the known path classes of the 1 GHz speed grade.

Reads the endpoints of flow/path_classes.tcl (endpoint, startpoint, slack in
ps) or sign-off's timing facts (timing/func/SS/sta.tsv, slack lines in ns)
and gives, for each class, the number of endpoints, the worst slack, the
endpoints under 0 and under the bound, and the worst endpoint. A class is
found by the endpoint's unit and, for tx_ready, by the startpoint.
"""
import argparse
import sys

# Class, then a test on (endpoint, startpoint). The first that matches wins.
CLASSES = [
    ('tx_ready into the framer', lambda end, start: start == 'tx_ready'),
    ('CRC32C', lambda end, start: end.startswith('u_framer.u_crc.')),
    ('TCP state read and window arithmetic', lambda end, start: end.startswith('u_tcp_state.')),
    ('retransmit store free-descriptor search', lambda end, start: end.startswith('u_rtx_store.')),
    ('segmenter boundary arithmetic', lambda end, start: end.startswith('u_segmenter.')),
    ('other paths at ports', lambda end, start: '/' not in end or '/' not in start),
    ('other paths between registers', lambda end, start: True),
]


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    if lines and lines[0] == 'endpoint\tstartpoint\tslack_ps':
        for number, line in enumerate(lines[1:], 2):
            fields = line.split('\t')
            try:
                if len(fields) != 3:
                    raise ValueError
                rows.append((fields[0], fields[1], float(fields[2])))
            except ValueError:
                fail(f'{path} line {number} is unparsed: {line}')
    else:
        for number, line in enumerate(lines, 1):
            fields = line.split('\t')
            if fields[0] != 'slack' or len(fields) < 2 or fields[1] != 'max':
                continue
            try:
                rows.append((fields[5], fields[6], float(fields[4]) * 1000.0))
            except (ValueError, IndexError):
                fail(f'{path} line {number} is unparsed: {line}')
    if not rows:
        fail(f'{path} holds no endpoint')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('endpoints')
    parser.add_argument('--bound', type=float, default=50.0, help='count endpoints under this slack too (ps)')
    args = parser.parse_args()
    classes = {name: [] for name, _ in CLASSES}
    for end, start, slack in read(args.endpoints):
        name = next(name for name, test in CLASSES if test(end, start))
        classes[name].append((slack, end, start))
    print(f'{"class":42s} {"ends":>6s} {"worst ps":>9s} {"< 0":>5s} {"< " + format(args.bound, ".0f"):>5s}  worst endpoint')
    for name, rows in classes.items():
        if not rows:
            print(f'{name:42s} {0:6d}')
            continue
        worst = min(rows)
        print(f'{name:42s} {len(rows):6d} {worst[0]:+9.1f} {sum(r[0] < 0 for r in rows):5d} '
              f'{sum(r[0] < args.bound for r in rows):5d}  {worst[1]} from {worst[2]}')


if __name__ == '__main__':
    main()
