"""Setup slack of the threshold stage against sign-off's, endpoint by endpoint.

The stage writes its slack at the slow corner of every endpoint of the
routed database (start_endpoints.tsv, in ps); sign-off's timing run of the
same database writes its own (timing/func/SS/sta.tsv, slack lines in ns).
For the endpoints under a bound in the stage, the offset is sign-off's
slack less the stage's. The smallest offset is what the stage's guard must
allow for; port endpoints and register endpoints are given apart, since the
two count port budgets from different reference registers.
"""
import argparse
import statistics
import sys


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_stage(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read the stage endpoints: {error}')
    if not lines or lines[0] != 'endpoint\tsetup_ps':
        fail(f'{path} has no header line "endpoint<TAB>setup_ps"')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            name, slack = fields[0], float(fields[1])
            if len(fields) != 2:
                raise ValueError
        except (ValueError, IndexError):
            fail(f'{path} line {number} is unparsed: {line}')
        slacks[name] = slack
    if not slacks:
        fail(f'{path} holds no endpoint')
    return slacks


def read_signoff(path):
    """Setup slack lines: slack, max, role, is_port, ns, pin, startpoint. A
    path at a port is one that ends at an output port or starts at an input
    port (a startpoint without a pin name)."""
    slacks = {}
    ports = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read sign-off\'s timing facts: {error}')
    for number, line in enumerate(lines, 1):
        fields = line.split('\t')
        if fields[0] != 'slack' or len(fields) < 2 or fields[1] != 'max':
            continue
        try:
            is_port, slack, pin, start = fields[3], float(fields[4]) * 1000.0, fields[5], fields[6]
        except (ValueError, IndexError):
            fail(f'{path} line {number} is unparsed: {line}')
        if is_port not in ('0', '1'):
            fail(f'{path} line {number} is unparsed: {line}')
        slacks[pin] = min(slack, slacks.get(pin, slack))
        if is_port == '1' or '/' not in start:
            ports.add(pin)
    if not slacks:
        fail(f'{path} holds no setup slack line')
    return slacks, ports


def describe(label, offsets):
    if not offsets:
        return f'{label}: none'
    values = sorted(value for value, _ in offsets)
    return (f'{label}: {len(values)} endpoints, offset from {values[0]:+.1f} ps (at {min(offsets)[1]}), '
            f'median {statistics.median(values):+.1f} ps, largest {values[-1]:+.1f} ps')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('stage', help='the stage\'s start_endpoints.tsv')
    parser.add_argument('signoff', help='sign-off\'s timing/func/SS/sta.tsv of the same database')
    parser.add_argument('--below', type=float, default=100.0,
                        help='only endpoints under this slack in the stage, ps (default 100)')
    parser.add_argument('--least', type=int, default=50, help='fewest endpoints that must be compared (default 50)')
    args = parser.parse_args()

    stage = read_stage(args.stage)
    signoff, ports = read_signoff(args.signoff)
    missing = [name for name, slack in stage.items() if slack < args.below and name not in signoff]
    if missing:
        fail(f'{len(missing)} endpoints under {args.below:.0f} ps in the stage are not in sign-off\'s facts, '
             f'such as {missing[0]}')
    compared = [(signoff[name] - slack, name) for name, slack in stage.items() if slack < args.below]
    if len(compared) < args.least:
        fail(f'only {len(compared)} endpoints under {args.below:.0f} ps in the stage, fewer than {args.least}')
    print(f'stage worst {min(stage.values()):+.1f} ps, sign-off worst {min(signoff.values()):+.1f} ps')
    print(describe(f'all endpoints under {args.below:.0f} ps', compared))
    print(describe('paths at ports', [entry for entry in compared if entry[1] in ports]))
    print(describe('paths between registers and macros', [entry for entry in compared if entry[1] not in ports]))
    print('lowest offsets:')
    for offset, name in sorted(compared)[:8]:
        print(f'  {offset:+7.1f} ps  {name}  (stage {stage[name]:+.1f}, sign-off {signoff[name]:+.1f})')
    print(f'OFFSET {min(compared)[0]:.1f}')


if __name__ == '__main__':
    main()
