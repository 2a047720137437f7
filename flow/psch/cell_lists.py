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
    clock_buffers = [cell for cell in library
                     if approved.get(cell) == 'clock' and cell.startswith('BUF')]
    if not clock_buffers:
        sys.exit('the approved list marks no clock buffer')

    with open(f'{output_dir}/dont_use.txt', 'w') as out:
        out.write(' '.join(dont_use) + '\n')
    with open(f'{output_dir}/clock_buffers.txt', 'w') as out:
        out.write(' '.join(clock_buffers) + '\n')
    print(f'{len(approved)} approved, {len(dont_use)} dont-use, {len(clock_buffers)} clock buffers')


if __name__ == '__main__':
    main()
