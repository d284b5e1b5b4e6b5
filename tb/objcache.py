#!/usr/bin/env python3
# usage: OBJCACHE="python3 tb/objcache.py" OBJCACHE_DIR=DIR, as the compiler prefix of Verilator's make
import hashlib
import os
import shutil
import subprocess
import sys


# An object is found by the compiler, its options and the preprocessed source,
# so it is reused only where the compiler would see exactly the same input.
# Include folders and the file names of the object, its dependency list and
# its source are left out of the key, because copies of a tree differ there.
def key_of(compiler, arguments, preprocessed):
    hasher = hashlib.sha256()
    resolved = shutil.which(compiler) or compiler
    status = os.stat(resolved)
    hasher.update(f'{os.path.realpath(resolved)} {status.st_size} {status.st_mtime_ns}\n'.encode())
    for argument in arguments:
        hasher.update(argument.encode() + b'\0')
    hasher.update(preprocessed)
    return hasher.hexdigest()


def note(cache, verdict, output):
    with open(os.path.join(cache, 'log'), 'a') as log:
        log.write(f'{verdict} {os.path.abspath(output)}\n')


def main():
    command = sys.argv[1:]
    cache = os.environ.get('OBJCACHE_DIR')
    if not command:
        sys.exit('objcache: no compiler command')
    # precompiled headers and links pass straight through
    if not cache or '-c' not in command or '-o' not in command:
        os.execvp(command[0], command)

    output = command[command.index('-o') + 1]
    source = command[-1]
    plain = []
    skip = False
    for index, argument in enumerate(command[1:-1], 1):
        if skip:
            skip = False
            continue
        if argument == '-o':
            skip = True
            continue
        if argument.startswith('-I') or argument == '-c':
            continue
        plain.append(argument)

    preprocess = [command[0]] + [argument for argument in command[1:] if argument != '-c']
    at = preprocess.index('-o')
    preprocess[at:at + 2] = ['-E', '-P', '-o', '-', '-MF', os.path.splitext(output)[0] + '.d', '-MT', output]
    # a precompiled header (Vtb_top__pch.h.fast.gch) is read from its text
    # header, because the preprocessor alone cannot use it
    for index in range(len(preprocess) - 1):
        name = preprocess[index + 1]
        if preprocess[index] == '-include' and not os.path.exists(name) and os.path.exists(name + '.gch'):
            preprocess[index + 1] = os.path.splitext(name)[0]
    result = subprocess.run(preprocess, stdout=subprocess.PIPE)
    if result.returncode != 0:
        note(cache, 'uncached', output)
        os.execvp(command[0], command)
    key = key_of(command[0], plain, result.stdout)
    stored = os.path.join(cache, key[:2], key + '.o')

    if os.path.isfile(stored):
        shutil.copyfile(stored, output + '.part')
        os.replace(output + '.part', output)
        note(cache, 'hit', output)
        return 0

    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(stored), exist_ok=True)
    partial = f'{stored}.{os.getpid()}'
    shutil.copyfile(output, partial)
    os.replace(partial, stored)
    note(cache, 'miss', output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
