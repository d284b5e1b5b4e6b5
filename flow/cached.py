#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for path in sorted(set(paths)):
        hasher.update(path.encode())
        with open(path, 'rb') as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--stamp', required=True)
    parser.add_argument('--inputs', nargs='*', default=[])
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        sys.exit('cached.py: no command given')
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit('cached.py: missing inputs: ' + ' '.join(missing))
    key = digest(args.inputs, ' '.join(command))
    if os.path.isfile(args.stamp) and open(args.stamp).read().strip() == key:
        print(f'{args.stamp}: inputs unchanged, stage kept')
        return
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    os.makedirs(os.path.dirname(args.stamp) or '.', exist_ok=True)
    with open(args.stamp, 'w') as handle:
        handle.write(key + '\n')


if __name__ == '__main__':
    main()
