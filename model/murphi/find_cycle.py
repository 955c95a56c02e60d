#!/usr/bin/env python3
# Repeated state in a counterexample

import re
import sys


def steps_of(trace):
    steps = []
    state = {}
    rule = None
    for line in trace.split('\n'):
        if line.endswith('fired.'):
            if rule is not None:
                steps.append((rule, dict(state)))
            rule = line.strip()
        elif rule is not None and ':' in line and not line.startswith('\t'):
            name, value = line.split(':', 1)
            state[name.strip()] = value.strip()
    if rule is not None:
        steps.append((rule, dict(state)))
    return steps


def main():
    if len(sys.argv) != 3:
        sys.exit('find_cycle.py LOG GHOST')
    log, ghost = sys.argv[1], sys.argv[2]
    text = open(log).read()
    parts = text.split('The following is the error trace for the error:')
    if len(parts) < 2:
        sys.exit(f'find_cycle: no counterexample in {log}')
    steps = steps_of(parts[1].split('End of the error trace.')[0])
    print(f'find_cycle: {len(steps)} steps in the counterexample')

    # find the first state seen twice, ghost left out
    seen = {}
    for index, (rule, state) in enumerate(steps):
        key = tuple(sorted((k, v) for k, v in state.items() if k != ghost))
        if key in seen:
            first = seen[key]
            print(f'find_cycle: the state after step {first} comes back after step {index}, '
                  f'{ghost} {steps[first][1].get(ghost)} to {state.get(ghost)}')
            before = steps[first][1]
            for rule, state in steps[first + 1:index + 1]:
                changes = [f'{k}={v}' for k, v in state.items()
                           if before.get(k) != v and re.search(r'state|sent|rx_line', k)]
                print(f'  {rule} {" ".join(changes)}')
                before = state
            return 0
        seen[key] = index
    sys.exit('find_cycle: no state repeats')


if __name__ == '__main__':
    sys.exit(main())
