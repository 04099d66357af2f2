#!/usr/bin/env python3
import re
import sys

GROUP = re.compile(r'(\w+)\s*\((.*?)\)\s*\{$')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
VALUES = re.compile(r'values\("([^"]*)"\);$')


def clock_to_output(path):
    arcs = {}
    stack = []
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            group = GROUP.match(text)
            if group:
                stack.append((group.group(1), group.group(2).strip('"'), {}))
                continue
            if text == '}':
                if not stack:
                    sys.exit(f'{path}: unbalanced braces')
                stack.pop()
                continue
            values = VALUES.match(text)
            if values and len(stack) >= 3 and stack[-1][0] in ('cell_rise', 'cell_fall') \
                    and stack[-2][0] == 'timing':
                timing = stack[-2][2]
                if timing.get('timing_type') in ('rising_edge', 'falling_edge'):
                    key = (stack[-3][1], timing.get('related_pin'), timing['timing_type'], stack[-1][0])
                    arcs[key] = [float(value) for value in values.group(1).split(',')]
                continue
            attribute = ATTRIBUTE.match(text)
            if attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2)
    if stack:
        sys.exit(f'{path}: unbalanced braces')
    return arcs


# SLOW AND FAST VIEWS
# Every clock-to-output arc of the fast view must be faster than the same
# arc of the slow view at every load. A fast view written in a session that
# also held the slow corner carries the slow figures.
if len(sys.argv) != 3:
    sys.exit('usage: scripts/handoff_liberty.py SS_LIB FF_LIB')
slow_path, fast_path = sys.argv[1:3]
slow = clock_to_output(slow_path)
fast = clock_to_output(fast_path)
if not slow:
    sys.exit(f'{slow_path}: no clock-to-output arc')
if slow.keys() != fast.keys():
    sys.exit(f'{slow_path} and {fast_path} have different clock-to-output arcs')

failed = []
for key, slow_values in sorted(slow.items()):
    fast_values = fast[key]
    if len(fast_values) != len(slow_values) or any(f >= s for f, s in zip(fast_values, slow_values)):
        failed.append(key)
for pin, clock, edge, table in failed[:10]:
    print(f'{pin} from {clock} ({edge}, {table}): fast {fast[(pin, clock, edge, table)][0]:.1f} ps, '
          f'slow {slow[(pin, clock, edge, table)][0]:.1f} ps')

slow_first = [values[0] for values in slow.values()]
fast_first = [values[0] for values in fast.values()]
print(f'{len(slow)} clock-to-output tables; at the smallest load SS {min(slow_first):.1f} to '
      f'{max(slow_first):.1f} ps, FF {min(fast_first):.1f} to {max(fast_first):.1f} ps')
if failed:
    sys.exit(f'{fast_path}: {len(failed)} clock-to-output tables are not faster than the SS view')
