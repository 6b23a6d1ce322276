# Setup endpoints at 909 ps by path class, with the cells on their worst paths
import collections, re, sys

def path_class(start, end):
    if 'u_bank_crossbar' in end:
        return 'crossbar'
    if '/clk' in start or 'u_macro/' in start or re.search(r'u_macro$', start.split('/')[0]):
        return 'macro'
    if 'g_bank[' in end:
        return 'bank'
    if start.startswith('u_output_packer.head_reg') and '/' not in end:
        return 'head_port'
    if 'u_output_packer' in end or 'u_record_queue' in end or start.startswith('u_output_packer') or start.startswith('u_record_queue'):
        return 'packer'
    if 'u_coverage_walker' in start or 'u_coverage_walker' in end:
        return 'walker'
    if 'u_register_file' in end:
        return 'register'
    return 'other'

def read(path):
    rows = []
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        slack = float(fields[0])
        stages = [s.split('|') for s in fields[4:]]
        rows.append((slack, fields[1], fields[2], stages))
    return rows

def cells_of(stages, flops=False):
    found = set()
    for pin, ref, delay in stages[1:]:
        if ref == 'port':
            continue
        inst = pin.rsplit('/', 1)[0]
        if ref.startswith(('SDF', 'DFF', 'ICG', 'fakeram')) or 'clkbuf' in inst:
            continue
        found.add((inst, ref))
    if flops:
        pin, ref, delay = stages[0]
        if ref.startswith(('SDF', 'DFF')):
            found.add((pin.rsplit('/', 1)[0], ref))
    return found

if __name__ == '__main__':
    rows = read(sys.argv[1])
    limits = [float(x) for x in sys.argv[2].split(',')]
    order = ['crossbar', 'bank', 'macro', 'head_port', 'packer', 'walker', 'register', 'other']
    table = collections.defaultdict(lambda: {'worst': None, 'n': collections.Counter(), 'cells': collections.defaultdict(set), 'ends': []})
    for slack, start, end, stages in rows:
        entry = table[path_class(start, end)]
        if entry['worst'] is None or slack < entry['worst'][0]:
            entry['worst'] = (slack, start, end)
        for limit in limits:
            if slack < limit:
                entry['n'][limit] += 1
                entry['cells'][limit] |= cells_of(stages)
    every = collections.defaultdict(set)
    print('class worst(909) ' + ' '.join(f'ends<{l:g} cells<{l:g}' for l in limits))
    for name in order:
        if name not in table:
            print(name, 'none in file')
            continue
        entry = table[name]
        for limit in limits:
            every[limit] |= entry['cells'][limit]
        print(name, f"{entry['worst'][0]:.1f}", ' '.join(f"{entry['n'][l]} {len(entry['cells'][l])}" for l in limits), '|', entry['worst'][1], '->', entry['worst'][2])
    print('all', ' '.join(f"{sum(t['n'][l] for t in table.values())} {len(every[l])}" for l in limits))
