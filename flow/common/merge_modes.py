#!/usr/bin/env python3
# ------------------------------------------------------------------
# merge_modes.py   One timing model from the models of each mode
# ------------------------------------------------------------------
#
# The views stage writes the block's Liberty model once for each mode,
# each under that mode's case values. This script joins them into the
# one model that the level above reads in every mode:
#
#   - the first model given, that of the functional mode, gives the
#     library, its cell and every pin's attributes;
#   - a pin's timing group (related pin, timing type, sdf_cond and
#     timing sense) that only the other modes have is added from the
#     first of them that has it, after the functional mode's groups,
#     and so is a table that only they give in a group;
#   - where several modes have a group, each table takes the worse of
#     their values at every point of the union of their indices: the
#     larger for setup, hold, recovery, removal, pulse-width and period
#     constraints and for late delays and transitions, the smaller for
#     early ones (the groups with an sdf_cond) and for the minimum
#     clock-tree path.
#
# Tables that every mode gives alike keep the functional model's text.
# Templates are numbered again in the order of their first use, as the
# writer numbers them. Anything that the script cannot place (a pin
# that one mode lacks, a timing type or table that it does not know)
# stops it with an error.
#
#   merge_modes.py OUT.lib FUNC.lib [OTHER.lib ...]

import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
TIMING = '      timing() {'
TABLE = re.compile(r'^        (\w+)\((\w+)\) \{$')
TEMPLATE = re.compile(r'^  lu_table_template\((\w+)\) \{$')

LARGER = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling',
          'recovery_rising', 'recovery_falling', 'removal_rising', 'removal_falling',
          'min_pulse_width', 'minimum_period', 'max_clock_tree_path'}
DELAYS = {'rising_edge', 'falling_edge', 'combinational', 'combinational_rise',
          'combinational_fall', 'clear', 'preset', 'three_state_enable',
          'three_state_disable'}
SMALLER = {'min_clock_tree_path'}
TABLES = {'rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall',
          'rise_transition', 'fall_transition'}


def fail(message):
    sys.exit('merge_modes: ' + message)


class Model:
    """A model as lines: the library's head, templates, then the cell."""

    def __init__(self, path):
        self.path = path
        lines = open(path).read().split('\n')
        self.templates = {}
        self.head = []
        self.body = []      # lines of the cell, a pin standing as ('pin', name)
        self.pins = {}      # name -> (attribute lines, [group])
        i = 0
        while i < len(lines) and not TEMPLATE.match(lines[i]):
            self.head.append(lines[i])
            i += 1
        while i < len(lines) and TEMPLATE.match(lines[i]):
            name = TEMPLATE.match(lines[i]).group(1)
            j = lines.index('  }', i)
            self.templates[name] = tuple(line.strip() for line in lines[i + 1:j])
            i = j + 1
        if not self.templates:
            fail(f'{path}: no table templates')
        while i < len(lines):
            match = PIN.match(lines[i])
            if not match:
                self.body.append(lines[i])
                i += 1
                continue
            name = match.group(1)
            j = lines.index('    }', i)
            self.pins[name] = self.parse_pin(lines[i + 1:j])
            self.body.append(('pin', name))
            i = j + 1

    def parse_pin(self, lines):
        attributes, groups = [], []
        i = 0
        while i < len(lines):
            if lines[i] != TIMING:
                if groups:
                    fail(f'{self.path}: attribute after a timing group: {lines[i].strip()}')
                attributes.append(lines[i])
                i += 1
                continue
            j = lines.index('      }', i)
            groups.append(self.parse_group(lines[i + 1:j]))
            i = j + 1
        keys = [group['key'] for group in groups]
        if len(keys) != len(set(keys)):
            fail(f'{self.path}: a pin has two timing groups alike: {keys}')
        return attributes, groups

    def parse_group(self, lines):
        fields, tables, order = {}, {}, []
        i = 0
        while i < len(lines):
            match = TABLE.match(lines[i])
            if not match:
                key, _, value = lines[i].strip().rstrip(';').partition(' : ')
                fields[key] = value.strip('"')
                order.append(lines[i])
                i += 1
                continue
            table, template = match.groups()
            j = lines.index('        }', i)
            text = lines[i + 1:j]
            values = [float(x) for x in re.findall(r'-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?',
                                                   ' '.join(text).replace('values(', ' '))]
            if template == 'scalar':
                index = ()
            else:
                if template not in self.templates:
                    fail(f'{self.path}: unknown template {template}')
                index = tuple(tuple(float(x) for x in re.search(r'"([^"]*)"', line).group(1).split(','))
                              for line in self.templates[template] if line.startswith('index_'))
            size = 1
            for axis in index:
                size *= len(axis)
            if size != len(values):
                fail(f'{self.path}: table {table} holds {len(values)} values for {size} points')
            tables[table] = {'template': template, 'index': index, 'values': values, 'text': text}
            order.append(('table', table))
            i = j + 1
        key = (fields.get('related_pin', ''), fields.get('timing_type', 'combinational'),
               fields.get('sdf_cond', ''), fields.get('timing_sense', ''))
        for table in tables:
            worse_of(key, table)
        return {'key': key, 'order': order, 'tables': tables}


def worse_of(key, table):
    """The function that picks the worse of two values of this table."""
    timing_type, early = key[1], key[2] != ''
    if table not in TABLES:
        fail(f'table {table} of a {timing_type} group is not known')
    if timing_type in LARGER:
        return max
    if timing_type in SMALLER:
        return min
    if timing_type in DELAYS:
        return min if early else max
    fail(f'timing type {timing_type} is not known')


def lookup(table, point):
    """The table's value at a point, linear between and beyond its indices."""
    index, values = table['index'], table['values']
    if not index:
        return values[0]

    def weights(axis, x):
        if len(axis) == 1:
            return [(0, 1.0)]
        k = 0
        while k < len(axis) - 2 and x > axis[k + 1]:
            k += 1
        t = (x - axis[k]) / (axis[k + 1] - axis[k])
        return [(k, 1.0 - t), (k + 1, t)]

    total = 0.0
    if len(index) == 1:
        for k, w in weights(index[0], point[0]):
            total += w * values[k]
        return total
    columns = len(index[1])
    for k, w in weights(index[0], point[0]):
        for m, v in weights(index[1], point[1]):
            total += w * v * values[k * columns + m]
    return total


def fmt(value, scalar):
    if scalar:
        return f'{value:.5f}'
    text = f'{value:.2f}'.rstrip('0').rstrip('.')
    return '0' if text == '-0' else text


def index_text(value):
    text = repr(value)
    return text[:-2] if text.endswith('.0') else text


def merge_table(key, name, tables):
    """One table from the same table of several modes."""
    first = tables[0]
    if all(t['index'] == first['index'] and t['values'] == first['values'] for t in tables[1:]):
        return first
    if any(len(t['index']) != len(first['index']) for t in tables):
        fail(f'table {name} of {key} has different dimensions in different modes')
    pick = worse_of(key, name)
    index = tuple(tuple(sorted(set().union(*(t['index'][axis] for t in tables))))
                  for axis in range(len(first['index'])))
    if len(index) == 0:
        points = [()]
    elif len(index) == 1:
        points = [(x,) for x in index[0]]
    else:
        points = [(x, y) for x in index[0] for y in index[1]]
    values = [pick(lookup(t, p) for t in tables) for p in points]
    scalar = not index
    if scalar:
        text = [f'          values("{fmt(values[0], True)}");']
    elif len(index) == 1:
        text = [' values("' + ','.join(fmt(v, False) for v in values) + '");']
    else:
        columns = len(index[1])
        rows = ['"' + ','.join(fmt(v, False) for v in values[r * columns:(r + 1) * columns]) + '"'
                for r in range(len(index[0]))]
        text = [' values(' + ',\\\n '.join(rows) + ');']
        text = text[0].split('\n')
    return {'template': None if not scalar else 'scalar', 'index': index, 'values': values,
            'text': text, 'variables': first['template']}


def main():
    if len(sys.argv) < 3:
        fail('usage: merge_modes.py OUT.lib FUNC.lib [OTHER.lib ...]')
    out, paths = sys.argv[1], sys.argv[2:]
    models = [Model(path) for path in paths]
    base = models[0]
    for model in models[1:]:
        if set(model.pins) != set(base.pins):
            fail(f'{model.path} and {base.path} have different pins')

    templates = {}      # content -> new name, in order of first use
    template_text = []

    def template_name(model, table):
        if table['template'] == 'scalar':
            return 'scalar'
        if table.get('variables') is not None:
            source = model.templates[table['variables']]
            lines = [line for line in source if line.startswith('variable_')]
            for axis, values in enumerate(table['index']):
                lines.append('index_%d("%s");' % (axis + 1, ','.join(index_text(v) for v in values)))
            content = tuple(lines)
        else:
            content = model.templates[table['template']]
        if content not in templates:
            templates[content] = f'template_{len(templates) + 1}'
            template_text.append(f'  lu_table_template({templates[content]}) {{')
            template_text.extend('    ' + line for line in content)
            template_text.append('  }')
        return templates[content]

    body = []
    merged = added = 0
    for item in base.body:
        if not isinstance(item, tuple):
            body.append(item)
            continue
        name = item[1]
        attributes, groups = base.pins[name]
        body.append(f'    pin("{name}") {{')
        body.extend(attributes)
        keys = [g['key'] for g in groups]
        sources = {g['key']: [(base, g)] for g in groups}
        for model in models[1:]:
            for group in model.pins[name][1]:
                if group['key'] not in sources:
                    keys.append(group['key'])
                    sources[group['key']] = []
                    added += 1
                sources[group['key']].append((model, group))
        for key in keys:
            owner, group = sources[key][0]
            body.append(TIMING)
            order = list(group['order'])
            for _, other in sources[key][1:]:
                order.extend(line for line in other['order']
                             if isinstance(line, tuple) and line not in order)
            for line in order:
                if not isinstance(line, tuple):
                    body.append(line)
                    continue
                table_name = line[1]
                holders = [(m, g['tables'][table_name]) for m, g in sources[key] if table_name in g['tables']]
                owner = holders[0][0]
                tables = [table for _, table in holders]
                table = merge_table(key, table_name, tables)
                if table is not tables[0]:
                    merged += 1
                body.append(f'        {table_name}({template_name(owner, table)}) {{')
                body.extend(table['text'])
                body.append('        }')
            body.append('      }')
        body.append('    }')

    with open(out, 'w') as file:
        file.write('\n'.join(base.head + template_text + body))
    print(f'merge_modes: {out}: {len(paths)} modes, {added} timing groups added from other modes, '
          f'{merged} tables merged, {len(templates)} templates')


if __name__ == '__main__':
    main()
