"""Setup slack by path class for release 3.0.

The classes of the command window and of the macros that its floorplan
moved come first, then release 2.0's classes (checks/path_classes.py). The
input is the same: flow/path_classes.tcl's endpoints or sign-off's timing
facts.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'checks'))
import path_classes  # noqa: E402

WINDOW_MACRO = 'u_task_in.u_ram_window.'
SLOT_MACROS = 'u_task_in.u_ram_slot'
# The register that selects the slot of the read word.
READ_SELECT = 'u_task_in.return_slot'
SESSION_MACROS = 'u_sched.u_ram_'

WINDOW_CLASSES = [
    ('window merge in intake', lambda end, start: end.startswith((WINDOW_MACRO, 'u_task_in.commit_row'))),
    ('decrement E - 1', lambda end, start: 'record_max_cmdsn' in end and not end.startswith('u_framer.')),
    ('header digest', lambda end, start: end.startswith('u_framer.record_header_crc')),
    ('window macro reads', lambda end, start: start.startswith(WINDOW_MACRO)),
    ('task read multiplexer', lambda end, start: start.startswith((SLOT_MACROS, READ_SELECT))),
    ('task slot writes', lambda end, start: end.startswith(SLOT_MACROS)),
    ('session macros', lambda end, start: start.startswith(SESSION_MACROS) or end.startswith(SESSION_MACROS)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('endpoints')
    parser.add_argument('--bound', type=float, default=50.0, help='count endpoints under this slack too (ps)')
    args = parser.parse_args()
    path_classes.CLASSES[:0] = WINDOW_CLASSES
    sys.argv = [sys.argv[0], args.endpoints, '--bound', str(args.bound)]
    path_classes.main()


if __name__ == '__main__':
    main()
