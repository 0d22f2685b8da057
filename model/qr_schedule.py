#!/usr/bin/env python3
import argparse
import math
import random
import sys

LATENCY = 21
READ_LATENCY = 2
SLOT_BUDGET = 2025
PERIOD_BUDGET = 48
SUBCARRIERS = 12
SEQUENCE_BITS = 3
PARTS = ('re', 'im')


def real_source(index, symbols):
    if index < 4:
        return ('Rd', 3, index)
    if index < 16:
        pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
        k, j = pairs[(index - 4) // 2]
        return ('R', 3, k, j, PARTS[index % 2])
    offset = index - 16
    s, rest = divmod(offset, 8)
    k, part = divmod(rest, 2)
    if s >= symbols:
        return None
    return ('R', 3, k, 4 + s, PARTS[part])


def word_count(symbols):
    return math.ceil((16 + 8 * symbols) / 3)


class Schedule:
    def __init__(self, symbols, engines, period, seed=0):
        self.random = random.Random(seed)
        self.symbols = symbols
        self.engines = engines
        self.period = period
        self.busy = [[None] * period for _ in range(engines)]
        self.read_busy = [False] * period
        self.write_busy = [False] * period
        self.ops = []
        self.values = {}
        self.home = {}
        self.load = [0] * engines
        self.reads = []
        self.writes = []
        self.limit = 40 * period
        self.patience = period

    # resource helpers
    def engine_free(self, engine, time):
        return self.busy[engine][time % self.period] is None

    def take(self, engine, time, op):
        assert self.busy[engine][time % self.period] is None
        self.busy[engine][time % self.period] = op
        op['engine'] = engine
        op['time'] = time
        self.load[engine] += 1
        self.ops.append(op)

    def preference(self, key):
        order = sorted(range(self.engines), key=lambda e: (self.load[e] + self.random.random() * 2, e))
        if key in self.home:
            order.remove(self.home[key])
            order.insert(0, self.home[key])
        return order

    def avail(self, name):
        value = self.values.get(name)
        return None if value is None else value['avail']

    def produce(self, name, op, port):
        self.values[name] = {'name': name, 'op': op, 'port': port,
                             'avail': op['time'] + LATENCY, 'reads': []}
        op['out_' + port] = name

    def assign_rotations(self, time, rotations, exclude):
        # match rotations to free engines at time, homes first
        free = [e for e in range(self.engines) if e not in exclude and self.engine_free(e, time)]
        if len(free) < len(rotations):
            return None
        chosen = {}
        for index, rotation in enumerate(rotations):
            home = self.home.get(rotation['key'])
            if home in free and home not in chosen.values():
                chosen[index] = home
        for index, rotation in enumerate(rotations):
            if index in chosen:
                continue
            for engine in self.preference(rotation['key']):
                if engine in free and engine not in chosen.values():
                    chosen[index] = engine
                    break
        return chosen

    def place_rotation(self, rotation, engine, time, source):
        op = dict(rotation['op'])
        op['vectoring'] = False
        op['source'] = source
        self.take(engine, time, op)
        self.home.setdefault(rotation['key'], engine)
        return op

    def place_groups(self, vector_key, vector_op, vector_ready, rotations):
        # a vectoring feeds at most engines - 1 rotations issued one cycle later
        remaining = sorted(rotations, key=lambda r: r['ready'])
        groups = math.ceil(len(remaining) / (self.engines - 1))
        sizes = [len(remaining) // groups + (1 if g < len(remaining) % groups else 0) for g in range(groups)]
        issues = []
        time = vector_ready
        while remaining:
            size = min(sizes[0] if sizes else len(remaining), len(remaining))
            placed = False
            start = time
            while not placed:
                if time > self.limit:
                    raise ValueError('no room')
                ready = [r for r in remaining if r['ready'] <= time + 1]
                free = sum(1 for e in range(self.engines) if self.engine_free(e, time + 1))
                if time - start > self.patience and ready:
                    size = max(1, min(size, len(ready), free))
                if len(ready) >= size:
                    batch = ready[:size]
                    for vector_engine in self.preference(vector_key):
                        if not self.engine_free(vector_engine, time):
                            continue
                        chosen = self.assign_rotations(time + 1, batch, set())
                        if chosen is None:
                            continue
                        op = dict(vector_op)
                        op['vectoring'] = True
                        op['issue'] = len(issues)
                        self.take(vector_engine, time, op)
                        self.home.setdefault(vector_key, vector_engine)
                        issues.append(op)
                        for index, rotation in enumerate(batch):
                            rotation['placed'] = self.place_rotation(rotation, chosen[index], time + 1, vector_engine)
                            remaining.remove(rotation)
                        placed = True
                        break
                if not placed:
                    time += 1
            if sizes:
                sizes.pop(0)
        return issues

    # array row k of channel row i
    def input_step(self, i, ready):
        columns = list(range(1, 4 + self.symbols))
        time = max(ready, READ_LATENCY + 1)
        while True:
            if time > self.limit:
                raise ValueError('no room')
            ports = [(time - d) % self.period for d in (2, 1, 0)]
            if not any(self.read_busy[p] for p in ports) and self.try_input(i, time, columns):
                for p in ports:
                    self.read_busy[p] = True
                self.reads.append({'time': time - 2, 'word': 'H', 'row': i})
                self.reads.append({'time': time, 'word': 'Y', 'row': i})
                return
            time += 1

    def try_input(self, i, time, columns):
        high = [j for j in columns if j < 4]
        low = [j for j in columns if j >= 4]
        for first in self.preference(('VP', 0)):
            if not self.engine_free(first, time):
                continue
            for second in self.preference(('VP', 0)):
                if not self.engine_free(second, time + 1):
                    continue
                batch = [{'key': ('PR', 0, j), 'op': {'kind': 'PR', 'i': i, 'k': 0, 'j': j}} for j in high]
                chosen_high = self.assign_rotations(time + 1, batch, {second})
                if chosen_high is None:
                    continue
                batch_low = [{'key': ('PR', 0, j), 'op': {'kind': 'PR', 'i': i, 'k': 0, 'j': j}} for j in low]
                chosen_low = self.assign_rotations(time + 2, batch_low, set())
                if chosen_low is None:
                    continue
                vp1 = {'kind': 'VP', 'i': i, 'k': 0, 'vectoring': True, 'issue': 0}
                vp2 = {'kind': 'VP', 'i': i, 'k': 0, 'vectoring': True, 'issue': 1}
                self.take(first, time, vp1)
                self.take(second, time + 1, vp2)
                self.home.setdefault(('VP', 0), first)
                self.produce(('a', i, 0), vp1, 'x')
                for index, rotation in enumerate(batch):
                    op = self.place_rotation(rotation, chosen_high[index], time + 1, first)
                    self.produce(('hp', i, 0, op['j'], 're'), op, 'x')
                    self.produce(('hp', i, 0, op['j'], 'im'), op, 'y')
                for index, rotation in enumerate(batch_low):
                    op = self.place_rotation(rotation, chosen_low[index], time + 2, second)
                    self.produce(('hp', i, 0, op['j'], 're'), op, 'x')
                    self.produce(('hp', i, 0, op['j'], 'im'), op, 'y')
                return True
        return False

    def phase_step(self, i, k):
        columns = list(range(k + 1, 4 + self.symbols))

        def column_ready(j):
            return max(self.avail(('h', i, k - 1, j, p)) for p in PARTS)

        rotations = [{'key': ('PR', k, j), 'ready': column_ready(j),
                      'op': {'kind': 'PR', 'i': i, 'k': k, 'j': j}} for j in columns]
        issues = self.place_groups(('VP', k), {'kind': 'VP', 'i': i, 'k': k}, column_ready(k), rotations)
        self.produce(('a', i, k), issues[0], 'x')
        for rotation in rotations:
            op = rotation['placed']
            self.produce(('hp', i, k, op['j'], 're'), op, 'x')
            self.produce(('hp', i, k, op['j'], 'im'), op, 'y')

    def real_step(self, i, k):
        columns = list(range(k + 1, 4 + self.symbols))
        ready = self.avail(('a', i, k))
        if i > 0:
            ready = max(ready, self.avail(('Rd', i - 1, k)))
        rotations = []
        for j in columns:
            for part in PARTS:
                rotation_ready = self.avail(('hp', i, k, j, part))
                if i > 0:
                    rotation_ready = max(rotation_ready, self.avail(('R', i - 1, k, j, part)))
                rotations.append({'key': ('RR', k, j, part), 'ready': rotation_ready,
                                  'op': {'kind': 'RR', 'i': i, 'k': k, 'j': j, 'part': part}})
        issues = self.place_groups(('VR', k), {'kind': 'VR', 'i': i, 'k': k}, ready, rotations)
        self.produce(('Rd', i, k), issues[0], 'x')
        for rotation in rotations:
            op = rotation['placed']
            self.produce(('R', i, k, op['j'], op['part']), op, 'x')
            if k < 3:
                self.produce(('h', i, k, op['j'], op['part']), op, 'y')

    def build(self):
        for i in range(4):
            for k in range(4):
                if k == 0:
                    ready = 0 if i == 0 else min(o['time'] for o in self.ops
                                                 if o['kind'] == 'VR' and o['i'] == i - 1 and o['k'] == 0)
                    self.input_step(i, ready)
                else:
                    self.phase_step(i, k)
                self.real_step(i, k)
        self.place_writes()
        self.connect()

    def place_writes(self):
        words = []
        for w in range(word_count(self.symbols)):
            sources = [real_source(3 * w + lane, self.symbols) if 3 * w + lane < 16 + 8 * self.symbols else None
                       for lane in range(3)]
            ready = max([self.avail(s) for s in sources if s is not None] + [0])
            words.append((ready, w, sources))
        for ready, w, sources in sorted(words):
            time = ready
            while self.write_busy[time % self.period]:
                time += 1
            self.write_busy[time % self.period] = True
            self.writes.append({'time': time, 'word': w, 'sources': sources})
        last = max(self.writes, key=lambda x: x['time'])
        for write in self.writes:
            write['last'] = write is last
            for lane, source in enumerate(write['sources']):
                if source is not None:
                    self.values[source]['reads'].append((write['time'], ('lane', lane)))

    def connect(self):
        # operand sources of every op
        for op in self.ops:
            i, k = op['i'], op['k']
            kind = op['kind']
            if kind == 'VP' and k == 0:
                x = ('input', 'H', 4 * i, 're')
                y = ('input', 'H', 4 * i, 'im')
            elif kind == 'PR' and k == 0:
                j = op['j']
                lane = 4 * i + j if j < 4 else 4 * (j - 4) + i
                word = 'H' if j < 4 else 'Y'
                x = ('input', word, lane, 're')
                y = ('input', word, lane, 'im')
            elif kind == 'VP':
                x = ('h', i, k - 1, k, 're')
                y = ('h', i, k - 1, k, 'im')
            elif kind == 'PR':
                x = ('h', i, k - 1, op['j'], 're')
                y = ('h', i, k - 1, op['j'], 'im')
            elif kind == 'VR':
                x = ('sigma',) if i == 0 else ('Rd', i - 1, k)
                y = ('a', i, k)
            else:
                x = ('zero',) if i == 0 else ('R', i - 1, k, op['j'], op['part'])
                y = ('hp', i, k, op['j'], op['part'])
            op['x'] = x
            op['y'] = y
            for port, name in (('x', x), ('y', y)):
                if name in self.values:
                    value = self.values[name]
                    assert value['avail'] <= op['time'], (name, op)
                    value['reads'].append((op['time'], (op['engine'], port)))
        for name, value in self.values.items():
            assert value['reads'], name
            value['last'] = max(t for t, _ in value['reads'])

    # register allocation per producing engine port
    def allocate(self):
        banks = {}
        for value in self.values.values():
            key = (value['op']['engine'], value['port'])
            banks.setdefault(key, []).append(value)
        self.bank_size = {}
        for key, values in banks.items():
            groups = [v for v in values if v['last'] - v['avail'] + 1 > self.period]
            singles = [v for v in values if v['last'] - v['avail'] + 1 <= self.period]
            index = 0
            for value in sorted(groups, key=lambda v: v['avail']):
                length = value['last'] - value['avail'] + 1
                size = 1 << math.ceil(math.log2(math.ceil(length / self.period)))
                if size > (1 << SEQUENCE_BITS):
                    raise ValueError('lifetime too long')
                value['register'] = index
                value['group'] = size
                index += size
            occupied = []
            for value in sorted(singles, key=lambda v: (v['avail'], v['last'])):
                phases = {t % self.period for t in range(value['avail'], value['last'] + 1)}
                for register, used in enumerate(occupied):
                    if not (used & phases):
                        used |= phases
                        value['register'] = index + register
                        break
                else:
                    occupied.append(set(phases))
                    value['register'] = index + len(occupied) - 1
                value['group'] = 1
            self.bank_size[key] = index + len(occupied)

    def report_metrics(self):
        ends = [op['time'] + LATENCY for op in self.ops] + [w['time'] + 1 for w in self.writes]
        self.span = max(ends + [v['last'] + 1 for v in self.values.values()])
        self.ages = math.ceil(self.span / self.period)
        live = [0] * self.period
        for value in self.values.values():
            for t in range(value['avail'], value['last'] + 1):
                live[t % self.period] += 1
        self.peak = max(live)
        self.registers = sum(self.bank_size.values())

    # claims of one subcarrier started at 0 with sequence number q
    def claims(self, q):
        result = {}

        def claim(resource, time):
            result.setdefault(resource, 0)
            result[resource] |= 1 << time

        for op in self.ops:
            claim(('engine', op['engine']), op['time'])
        for read in self.reads:
            for d in (0, 1, 2):
                claim(('read',), read['time'] + d if read['word'] == 'H' else read['time'] - 2 + d)
        for write in self.writes:
            claim(('write',), write['time'])
        for value in self.values.values():
            register = value['register'] + (q % value['group'])
            for t in range(value['avail'], value['last'] + 1):
                claim(('register', value['op']['engine'], value['port'], register), t)
        return result


def minimum_ops(symbols, engines):
    total = 0
    for k in range(4):
        columns = 3 - k + symbols
        phase_issues = 2 if k == 0 else math.ceil(columns / (engines - 1))
        total += phase_issues + columns + math.ceil(2 * columns / (engines - 1)) + 2 * columns
    return 4 * total


def schedule_for(symbols, engines, attempts=40):
    for period in range(math.ceil(minimum_ops(symbols, engines) / engines), 200):
        best = None
        for seed in range(attempts):
            try:
                schedule = Schedule(symbols, engines, period, seed)
                schedule.build()
                schedule.allocate()
            except ValueError:
                continue
            schedule.report_metrics()
            if best is None or schedule.registers < best.registers:
                best = schedule
        if best is not None:
            return best
    raise SystemExit('no schedule for S = %d at %d engines' % (symbols, engines))


# collision checks between trains of subcarriers
def shifted(claims, shift):
    return {resource: mask << shift for resource, mask in claims.items()}


def collide(first, second):
    for resource, mask in second.items():
        if first.get(resource, 0) & mask:
            return True
    return False


def merge(into, claims):
    for resource, mask in claims.items():
        into[resource] = into.get(resource, 0) | mask


def transition_gap(old, new):
    # old train ends with sequence -1 at time 0; new train starts at gap with sequence 0
    members = old.ages + 2
    horizon = old.span + new.span + 8 * new.period
    base = members * old.period
    old_claims = {}
    for m in range(members):
        merge(old_claims, shifted(old.claims(-1 - m), base - m * old.period))
    new_members = [new.claims(m) for m in range(1 << SEQUENCE_BITS)]
    gap = old.span
    for candidate in range(old.span, 0, -1):
        new_claims = {}
        for m in range(new.ages + 1):
            merge(new_claims, shifted(new_members[m % len(new_members)], base + candidate + m * new.period))
        if collide(old_claims, new_claims):
            break
        gap = candidate
    return gap


class StartRule:
    def __init__(self, tables, gaps):
        self.tables = tables
        self.gaps = gaps

    def run(self, sequence, stall=None, bubbles=None):
        # sequence of symbol counts, one per PRB; returns start times and units
        units = {u: {'phase': 0, 'since': 10 ** 6} for u in self.tables}
        starts = []
        time = 0
        queue = [(s, sc) for s in sequence for sc in range(SUBCARRIERS)]
        position = 0
        while position < len(queue):
            symbols = queue[position][0]
            unit = table_for(symbols, self.tables)
            table = self.tables[unit]
            state = units[unit]
            idle = state['since'] + 1 >= table.span
            next_phase = 0 if idle else (state['phase'] + 1) % table.period
            allowed = next_phase == 0
            for other, other_state in units.items():
                if other != unit and other_state['since'] + 1 < self.gaps[(other, unit)]:
                    allowed = False
            if bubbles is not None and bubbles.random() < 0.1:
                allowed = False
            for u, s in units.items():
                tu = self.tables[u]
                s['since'] += 1
                if u == unit:
                    s['phase'] = next_phase
                else:
                    s['phase'] = (s['phase'] + 1) % tu.period
            time += 1
            if allowed:
                state['since'] = 0
                starts.append((time, unit, position))
                position += 1
        return starts


def table_for(symbols, tables):
    return min(u for u in tables if u >= symbols)


def check_timeline(starts, tables):
    occupied = {}
    for q, (time, unit, _) in enumerate(starts):
        claims = shifted(tables[unit].claims(q), time)
        if collide(occupied, claims):
            return q
        merge(occupied, claims)
    return None


def plan(engines, table_symbols, verbose=True):
    tables = {s: schedule_for(s, engines) for s in table_symbols}
    gaps = {}
    for old in table_symbols:
        for new in table_symbols:
            if old != new:
                gaps[(old, new)] = transition_gap(tables[old], tables[new])
    rule = StartRule(tables, gaps)
    starts = rule.run([4, 4, 4, 1] * 6)
    group = 4 * SUBCARRIERS
    slot_cycles = starts[5 * group][0] - starts[4 * group][0]
    failures = []
    collision = check_timeline(starts, tables)
    if collision is not None:
        failures.append('collision in the 4,4,4,1 timeline at subcarrier %d' % collision)
    generator = random.Random(engines)
    for trial in range(6):
        sequence = [generator.randint(1, 4) for _ in range(8)]
        timeline = rule.run(sequence, bubbles=generator)
        collision = check_timeline(timeline, tables)
        if collision is not None:
            failures.append('collision in random sequence %s at subcarrier %d' % (sequence, collision))
    return tables, gaps, slot_cycles, failures


def report(engines, tables, gaps, slot_cycles, failures):
    print('engines %d' % engines)
    for s, table in sorted(tables.items()):
        print('  table S=%d: %d ops, period %d, span %d, ages %d, peak live values %d, registers %d'
              % (s, len(table.ops), table.period, table.span, table.ages, table.peak, table.registers))
    for s in range(1, 5):
        print('  S=%d runs on table S=%d: period %d' % (s, table_for(s, tables), tables[table_for(s, tables)].period))
    for (old, new), gap in sorted(gaps.items()):
        print('  transition S=%d to S=%d: start gap %d (period %d)' % (old, new, gap, tables[old].period))
    print('  4,4,4,1 slot: %d cycles per PRB' % slot_cycles)
    for failure in failures:
        print('  ERROR ' + failure)



# rtl output

def width(count):
    return max(1, math.ceil(math.log2(max(count, 2))))


def group_pick(register_name, base, group, sequence):
    if group == 1:
        return '%s[%d]' % (register_name, base)
    bits = int(math.log2(group))
    expression = '%s[%d]' % (register_name, base)
    for slot in range(1, group):
        expression = '(%s[%d:0] == %d\'d%d) ? %s[%d] : %s' % (sequence, bits - 1, bits, slot,
                                                           register_name, base + slot, expression)
    return '(' + expression + ')'


def source_expression(source, sequence, bank):
    kind = source[0]
    if kind == 'reg':
        _, engine, port, register, group = source
        return group_pick('store%d_%s_q' % (engine, port), register, group, sequence)
    if kind == 'input':
        _, lane, part = source
        low = 32 * lane + (16 if part == 'im' else 0)
        return '{{2{ib_rd_data[%d]}}, ib_rd_data[%d:%d]}' % (low + 15, low + 15, low)
    if kind == 'sigma':
        return '{2\'b00, %s ? sigma[1] : sigma[0]}' % bank
    return "18'd0"


def write_rtl(path, engines, tables, gaps):
    units = sorted(tables)
    sources = {(e, p): [] for e in range(engines) for p in ('x', 'y')}
    lanes = [[('zero',)] for _ in range(3)]
    bank_size = {(e, p): 1 for e in range(engines) for p in ('x', 'y')}

    def value_source(table, name):
        value = table.values[name]
        return ('reg', value['op']['engine'], value['port'], value['register'], value['group'])

    def operand_source(table, name):
        if name[0] == 'input':
            return ('input', name[2], name[3])
        if name[0] in ('sigma', 'zero'):
            return name
        return value_source(table, name)

    for table in tables.values():
        for key, size in table.bank_size.items():
            bank_size[key] = max(bank_size[key], size)
        for op in table.ops:
            for port in ('x', 'y'):
                source = operand_source(table, op[port])
                if source not in sources[(op['engine'], port)]:
                    sources[(op['engine'], port)].append(source)
        for write in table.writes:
            for lane, name in enumerate(write['sources']):
                source = ('zero',) if name is None else value_source(table, name)
                if source not in lanes[lane]:
                    lanes[lane].append(source)
    ages = max(t.ages for t in tables.values()) + 1
    age_bits = width(ages)
    select_bits = {key: width(len(v)) for key, v in sources.items()}
    lane_bits = [width(len(v)) for v in lanes]
    index_bits = {key: width(size) for key, size in bank_size.items()}
    source_bits = width(engines)

    # field layout of one table row
    fields = []

    def field(name, bits):
        fields.append((name, bits))

    for e in range(engines):
        field('issue%d_active' % e, 1)
        field('issue%d_age' % e, age_bits)
        field('issue%d_vectoring' % e, 1)
        field('issue%d_source' % e, source_bits)
        field('issue%d_x' % e, select_bits[(e, 'x')])
        field('issue%d_y' % e, select_bits[(e, 'y')])
        for p in ('x', 'y'):
            field('write%d_%s_active' % (e, p), 1)
            field('write%d_%s_age' % (e, p), age_bits)
            field('write%d_%s_index' % (e, p), index_bits[(e, p)])
            field('write%d_%s_mask' % (e, p), SEQUENCE_BITS)
    field('read_active', 1)
    field('read_age', age_bits)
    field('read_word', 1)
    field('read_last', 1)
    field('store_active', 1)
    field('store_age', age_bits)
    field('store_word', 4)
    field('store_first', 1)
    field('store_last', 1)
    for lane in range(3):
        field('store_lane%d' % lane, lane_bits[lane])
    offsets = {}
    position = 0
    for name, bits in fields:
        offsets[name] = (position, bits)
        position += bits
    row_bits = position

    def rows(table):
        result = [dict() for _ in range(table.period)]

        def put(time, values):
            row = result[time % table.period]
            for name, value in values.items():
                assert name not in row, (name, time)
                row[name] = value

        for op in table.ops:
            e = op['engine']
            put(op['time'], {
                'issue%d_active' % e: 1,
                'issue%d_age' % e: op['time'] // table.period,
                'issue%d_vectoring' % e: 1 if op['vectoring'] else 0,
                'issue%d_source' % e: op.get('source', 0) if not op['vectoring'] else 0,
                'issue%d_x' % e: sources[(e, 'x')].index(operand_source(table, op['x'])),
                'issue%d_y' % e: sources[(e, 'y')].index(operand_source(table, op['y'])),
            })
        for value in table.values.values():
            e = value['op']['engine']
            p = value['port']
            time = value['avail'] - 1
            put(time, {
                'write%d_%s_active' % (e, p): 1,
                'write%d_%s_age' % (e, p): time // table.period,
                'write%d_%s_index' % (e, p): value['register'],
                'write%d_%s_mask' % (e, p): value['group'] - 1,
            })
        last_read = max(r['time'] for r in table.reads)
        for read in table.reads:
            time = read['time'] - 1
            assert time >= 0
            put(time, {
                'read_active': 1,
                'read_age': time // table.period,
                'read_word': 1 if read['word'] == 'Y' else 0,
                'read_last': 1 if read['time'] == last_read else 0,
            })
        first_write = min(w['time'] for w in table.writes)
        for write in table.writes:
            values = {
                'store_active': 1,
                'store_age': write['time'] // table.period,
                'store_word': write['word'],
                'store_first': 1 if write['time'] == first_write else 0,
                'store_last': 1 if write['last'] else 0,
            }
            for lane, name in enumerate(write['sources']):
                source = ('zero',) if name is None else value_source(table, name)
                values['store_lane%d' % lane] = lanes[lane].index(source)
            put(write['time'], values)
        packed = []
        for row in result:
            word = 0
            for name, value in row.items():
                low, bits = offsets[name]
                assert 0 <= value < (1 << bits), (name, value)
                word |= value << low
            packed.append(word)
        return packed

    since_max = max([t.span for t in tables.values()] + list(gaps.values()))
    since_bits = width(since_max + 1)
    out = []
    w = out.append
    w('// generated by model/qr_schedule.py, do not edit')
    w('module mud_qr_schedule #(')
    w('  parameter int unsigned NUM_ENGINES = %d' % engines)
    w(') (')
    w('  input  logic         clk,')
    w('  input  logic         core_reset,')
    w('  input  logic         advance,')
    w('  input  logic         scan_en,')
    w('  input  logic         start_ready,')
    w('  input  logic [2:0]   start_symbols,')
    w('  input  logic         start_bank,')
    w('  input  logic [3:0]   start_subcarrier,')
    w('  output logic         start_take,')
    w('  input  logic [15:0]  sigma [2],')
    w('  output logic         issue_valid [NUM_ENGINES],')
    w('  output logic         issue_vectoring [NUM_ENGINES],')
    w('  output logic [%d:0]   issue_source [NUM_ENGINES],' % (source_bits - 1))
    w('  output logic [17:0]  issue_x [NUM_ENGINES],')
    w('  output logic [17:0]  issue_y [NUM_ENGINES],')
    w('  input  logic [17:0]  result_x [NUM_ENGINES],')
    w('  input  logic [17:0]  result_y [NUM_ENGINES],')
    w('  output logic         ib_rd_en,')
    w('  output logic         ib_rd_bank,')
    w('  output logic [4:0]   ib_rd_addr,')
    w('  output logic         ib_rd_last,')
    w('  input  logic [511:0] ib_rd_data,')
    w('  output logic         fb_wr_en,')
    w('  output logic         fb_wr_bank,')
    w('  output logic [7:0]   fb_wr_addr,')
    w('  output logic [63:0]  fb_wr_data,')
    w('  output logic         fb_wr_first,')
    w('  output logic         fb_wr_last')
    w(');')
    w('')
    w('  if (NUM_ENGINES != %d) begin : g_engine_check' % engines)
    w('    $error("mud_qr_schedule was generated for %d engines");' % engines)
    w('  end')
    w('')
    w('  // control clock')
    w('  logic control_clk;')
    w('')
    w('  mud_clock_gate u_control_gate (')
    w('    .clk         (clk),')
    w('    .enable      (core_reset | advance),')
    w('    .test_enable (scan_en),')
    w('    .gated_clk   (control_clk)')
    w('  );')
    w('')
    w('  // start rule')
    w('  logic [%d:0] sequence_q;' % (SEQUENCE_BITS - 1))
    for u in units:
        w('  logic unit%d_allowed;' % u)
    w('  logic start_allowed;')
    w('')
    w('  always_comb begin')
    w('    case (start_symbols)')
    for s in range(1, 5):
        w("      3'd%d: start_allowed = unit%d_allowed;" % (s, table_for(s, tables)))
    w("      default: start_allowed = 1'b0;")
    w('    endcase')
    w('  end')
    w('')
    w('  assign start_take = start_ready & start_allowed;')
    w('')
    w('  always_ff @(posedge control_clk) begin')
    w('    if (core_reset) begin')
    w("      sequence_q <= '0;")
    w('    end else if (start_take) begin')
    w('      sequence_q <= sequence_q + 1;')
    w('    end')
    w('  end')
    for u in units:
        table = tables[u]
        phase_bits = width(table.period)
        w('')
        w('  // schedule unit for S = %d: period %d, span %d' % (u, table.period, table.span))
        w('  logic [%d:0] unit%d_phase_q;' % (phase_bits - 1, u))
        w('  logic [%d:0] unit%d_phase_next;' % (phase_bits - 1, u))
        w('  logic [%d:0] unit%d_since_q;' % (since_bits - 1, u))
        w('  logic unit%d_idle;' % u)
        w('  logic unit%d_start;' % u)
        w('  logic unit%d_valid_q [%d];' % (u, ages))
        w('  logic unit%d_bank_q [%d];' % (u, ages))
        w('  logic [3:0] unit%d_subcarrier_q [%d];' % (u, ages))
        w('  logic [%d:0] unit%d_sequence_q [%d];' % (SEQUENCE_BITS - 1, u, ages))
        w('  logic [%d:0] unit%d_row;' % (row_bits - 1, u))
        w('  logic [%d:0] unit%d_row_q;' % (row_bits - 1, u))
        w('')
        w("  assign unit%d_idle = unit%d_since_q >= %d'd%d;" % (u, u, since_bits, table.span - 1))
        clear = ['(unit%d_since_q >= %d\'d%d)' % (v, since_bits, gaps[(v, u)] - 1) for v in units if v != u]
        w('  assign unit%d_allowed = (unit%d_idle | (unit%d_phase_q == %d\'d%d))%s;'
          % (u, u, u, phase_bits, table.period - 1, ''.join(' & ' + c for c in clear)))
        owned = [s for s in range(1, 5) if table_for(s, tables) == u]
        w('  assign unit%d_start = start_take & (%s);' % (u, ' | '.join("(start_symbols == 3'd%d)" % s for s in owned)))
        w("  assign unit%d_phase_next = ((unit%d_start & unit%d_idle) | (unit%d_phase_q == %d'd%d)) ? '0 : unit%d_phase_q + 1'b1;"
          % (u, u, u, u, phase_bits, table.period - 1, u))
        w('')
        w('  always_ff @(posedge control_clk) begin')
        w('    if (core_reset) begin')
        w("      unit%d_phase_q <= '0;" % u)
        w("      unit%d_since_q <= %d'd%d;" % (u, since_bits, since_max))
        w("      unit%d_row_q <= '0;" % u)
        w('      for (int age = 0; age < %d; age++) begin' % ages)
        w("        unit%d_valid_q[age] <= 1'b0;" % u)
        w('      end')
        w('    end else begin')
        w('      unit%d_phase_q <= unit%d_phase_next;' % (u, u))
        w('      unit%d_row_q <= unit%d_row;' % (u, u))
        w('      if (unit%d_start) begin' % u)
        w("        unit%d_since_q <= '0;" % u)
        w("      end else if (unit%d_since_q != %d'd%d) begin" % (u, since_bits, since_max))
        w("        unit%d_since_q <= unit%d_since_q + 1'b1;" % (u, u))
        w('      end')
        w("      if (unit%d_phase_next == '0) begin" % u)
        w('        unit%d_valid_q[0] <= unit%d_start;' % (u, u))
        w('        for (int age = 1; age < %d; age++) begin' % ages)
        w('          unit%d_valid_q[age] <= unit%d_valid_q[age-1];' % (u, u))
        w('        end')
        w('      end')
        w('    end')
        w('  end')
        w('')
        w('  always_ff @(posedge control_clk) begin')
        w("    if (unit%d_phase_next == '0) begin" % u)
        w('      unit%d_bank_q[0] <= start_bank;' % u)
        w('      unit%d_subcarrier_q[0] <= start_subcarrier;' % u)
        w('      unit%d_sequence_q[0] <= sequence_q;' % u)
        w('      for (int age = 1; age < %d; age++) begin' % ages)
        w('        unit%d_bank_q[age] <= unit%d_bank_q[age-1];' % (u, u))
        w('        unit%d_subcarrier_q[age] <= unit%d_subcarrier_q[age-1];' % (u, u))
        w('        unit%d_sequence_q[age] <= unit%d_sequence_q[age-1];' % (u, u))
        w('      end')
        w('    end')
        w('  end')
        w('')
        w('  always_comb begin')
        w('    case (unit%d_phase_next)' % u)
        for phase, word in enumerate(rows(table)):
            w("      %d'd%d: unit%d_row = %d'h%x;" % (phase_bits, phase, u, row_bits, word))
        w("      default: unit%d_row = '0;" % u)
        w('    endcase')
        w('  end')
    w('')
    w('  // fields of the current rows, qualified by the age valid bits')

    def slice_of(u, name):
        low, bits = offsets[name]
        return 'unit%d_row_q[%d:%d]' % (u, low + bits - 1, low)

    def merge_group(label, active, age, names):
        # label: signal prefix; names: list of (field, bits, merged_name)
        w('  logic %s_valid;' % label)
        w('  logic %s_bank;' % label)
        w('  logic [3:0] %s_subcarrier;' % label)
        w('  logic [%d:0] %s_sequence;' % (SEQUENCE_BITS - 1, label))
        for fname, bits, mname in names:
            w('  logic [%d:0] %s;' % (bits - 1, mname))
        terms_valid = []
        for u in units:
            qual = 'unit%d_%s_hit' % (u, label)
            w('  logic %s;' % qual)
            w('  assign %s = %s & unit%d_valid_q[%s];' % (qual, slice_of(u, active), u, slice_of(u, age)))
            terms_valid.append(qual)
        w('  assign %s_valid = %s;' % (label, ' | '.join(terms_valid)))
        w('  assign %s_bank = %s;' % (label, ' | '.join('(unit%d_%s_hit & unit%d_bank_q[%s])' % (u, label, u, slice_of(u, age)) for u in units)))
        w("  assign %s_subcarrier = %s;" % (label, ' | '.join('({4{unit%d_%s_hit}} & unit%d_subcarrier_q[%s])' % (u, label, u, slice_of(u, age)) for u in units)))
        w("  assign %s_sequence = %s;" % (label, ' | '.join('({%d{unit%d_%s_hit}} & unit%d_sequence_q[%s])' % (SEQUENCE_BITS, u, label, u, slice_of(u, age)) for u in units)))
        for fname, bits, mname in names:
            w('  assign %s = %s;' % (mname, ' | '.join('({%d{unit%d_%s_hit}} & %s)' % (bits, u, label, slice_of(u, fname)) for u in units)))
        w('')

    for e in range(engines):
        merge_group('issue%d' % e, 'issue%d_active' % e, 'issue%d_age' % e, [
            ('issue%d_vectoring' % e, 1, 'issue%d_vectoring' % e),
            ('issue%d_source' % e, source_bits, 'issue%d_source' % e),
            ('issue%d_x' % e, select_bits[(e, 'x')], 'issue%d_x_select' % e),
            ('issue%d_y' % e, select_bits[(e, 'y')], 'issue%d_y_select' % e)])
        for p in ('x', 'y'):
            merge_group('write%d_%s' % (e, p), 'write%d_%s_active' % (e, p), 'write%d_%s_age' % (e, p), [
                ('write%d_%s_index' % (e, p), index_bits[(e, p)], 'write%d_%s_base' % (e, p)),
                ('write%d_%s_mask' % (e, p), SEQUENCE_BITS, 'write%d_%s_mask' % (e, p))])
    merge_group('read', 'read_active', 'read_age', [('read_word', 1, 'read_word'), ('read_last', 1, 'read_last')])
    merge_group('store', 'store_active', 'store_age', [
        ('store_word', 4, 'store_word'), ('store_first', 1, 'store_first'), ('store_last', 1, 'store_last')] +
        [('store_lane%d' % l, lane_bits[l], 'store_lane%d_select' % l) for l in range(3)])

    w('  // working store: every register is written by one engine port only')
    for e in range(engines):
        for p in ('x', 'y'):
            size = bank_size[(e, p)]
            bits = index_bits[(e, p)]
            name = 'store%d_%s' % (e, p)
            w('  logic [17:0] %s_q [%d];' % (name, size))
            w('  logic [%d:0] write%d_%s_index;' % (bits - 1, e, p))
            w('  assign write%d_%s_index = write%d_%s_base + %d\'(write%d_%s_sequence & write%d_%s_mask);'
              % (e, p, e, p, bits, e, p, e, p))
            w('')
            w('  for (genvar index = 0; index < %d; index++) begin : g_%s' % (size, name))
            w('    logic register_clk;')
            w('')
            w('    mud_clock_gate u_gate (')
            w('      .clk         (clk),')
            w("      .enable      (advance & write%d_%s_valid & (write%d_%s_index == %d'(index))),"
              % (e, p, e, p, bits))
            w('      .test_enable (scan_en),')
            w('      .gated_clk   (register_clk)')
            w('    );')
            w('')
            w('    always_ff @(posedge register_clk) begin')
            w('      %s_q[index] <= result_%s[%d];' % (name, p, e))
            w('    end')
            w('  end')
            w('')
    w('  // engine operands')
    for e in range(engines):
        w('  assign issue_valid[%d] = issue%d_valid;' % (e, e))
        w('  assign issue_vectoring[%d] = issue%d_vectoring[0];' % (e, e))
        w('  assign issue_source[%d] = issue%d_source;' % (e, e))
        for p in ('x', 'y'):
            w('')
            w('  always_comb begin')
            w('    case (issue%d_%s_select)' % (e, p))
            for index, source in enumerate(sources[(e, p)]):
                w("      %d'd%d: issue_%s[%d] = %s;" % (select_bits[(e, p)], index, p, e,
                                                    source_expression(source, 'issue%d_sequence' % e, 'issue%d_bank' % e)))
            w("      default: issue_%s[%d] = '0;" % (p, e))
            w('    endcase')
            w('  end')
        w('')
    w('  // factor bank words')
    w('  logic [17:0] lane_value [3];')
    for lane in range(3):
        w('')
        w('  always_comb begin')
        w('    case (store_lane%d_select)' % lane)
        for index, source in enumerate(lanes[lane]):
            w("      %d'd%d: lane_value[%d] = %s;" % (lane_bits[lane], index, lane,
                                                 source_expression(source, 'store_sequence', 'store_bank')))
        w("      default: lane_value[%d] = '0;" % lane)
        w('    endcase')
        w('  end')
    w('')
    w('  // registered bank ports')
    w('  always_ff @(posedge control_clk) begin')
    w('    if (core_reset) begin')
    w("      ib_rd_en <= 1'b0;")
    w("      fb_wr_en <= 1'b0;")
    w('    end else begin')
    w('      ib_rd_en <= read_valid;')
    w('      fb_wr_en <= store_valid;')
    w('    end')
    w('  end')
    w('')
    w('  always_ff @(posedge control_clk) begin')
    w('    ib_rd_bank <= read_bank;')
    w('    ib_rd_addr <= {read_word, read_subcarrier};')
    w('    ib_rd_last <= read_last[0] & read_valid;')
    w('    fb_wr_bank <= store_bank;')
    w('    fb_wr_addr <= {store_subcarrier, store_word};')
    w("    fb_wr_data <= {10'd0, lane_value[2], lane_value[1], lane_value[0]};")
    w('    fb_wr_first <= store_first[0] & store_valid;')
    w('    fb_wr_last <= store_last[0] & store_valid;')
    w('  end')
    w('')
    w('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(out) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--engines', type=int, default=7)
    parser.add_argument('--tables', default='1,2,3,4')
    parser.add_argument('--output', default=None)
    parser.add_argument('--only', action='store_true', help='plan the chosen engine count only')
    args = parser.parse_args()
    table_symbols = [int(s) for s in args.tables.split(',')]
    status = 0
    chosen = None
    for engines in (args.engines,) if args.only else (6, 7, 8):
        tables, gaps, slot_cycles, failures = plan(engines, table_symbols)
        report(engines, tables, gaps, slot_cycles, failures)
        if engines == args.engines:
            chosen = (tables, gaps)
            if tables[4].period > PERIOD_BUDGET:
                print('ERROR S=4 period %d exceeds %d' % (tables[4].period, PERIOD_BUDGET))
                status = 1
            if slot_cycles > SLOT_BUDGET:
                print('ERROR 4,4,4,1 slot needs %d cycles per PRB, budget %d' % (slot_cycles, SLOT_BUDGET))
                status = 1
            if failures:
                status = 1
    if args.output and chosen:
        write_rtl(args.output, args.engines, *chosen)
    return status


if __name__ == '__main__':
    sys.exit(main())
