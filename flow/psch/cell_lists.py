"""Dont-use and clock buffer lists for the flow, from the approved cell list."""
import re
import sys


def main():
    approved_file, output_dir, *lef_files = sys.argv[1:]
    approved = {}
    for line in open(approved_file):
        line = line.split('#', 1)[0].split()
        if line:
            approved[line[0]] = line[1]

    library = []
    for lef in lef_files:
        library += re.findall(r'^MACRO (\S+)', open(lef).read(), re.M)
    missing = sorted(set(approved) - set(library))
    if missing:
        sys.exit(f'approved cells not in the libraries: {" ".join(missing)}')

    # DFFHQx4 has no scan twin, so synthesis must never pick it even where it is approved.
    dont_use = [cell for cell in library
                if cell not in approved or cell.startswith('DFFHQx4_')]
    # The tree builder characterizes every buffer it is given, which took over 25 minutes for all
    # 24 approved ones, so it gets three LVT drives of the clock class.
    clock_buffers = [cell for cell in library
                     if approved.get(cell) == 'clock'
                     and re.fullmatch(r'BUFx(4|8|12)_ASAP7_75t_L', cell)]
    if len(clock_buffers) != 3:
        sys.exit('the approved list lacks BUFx4, BUFx8 or BUFx12 in LVT as clock cells')

    with open(f'{output_dir}/dont_use.txt', 'w') as out:
        out.write(' '.join(dont_use) + '\n')
    with open(f'{output_dir}/clock_buffers.txt', 'w') as out:
        out.write(' '.join(clock_buffers) + '\n')
    print(f'{len(approved)} approved, {len(dont_use)} dont-use, {len(clock_buffers)} clock buffers')


if __name__ == '__main__':
    main()
