# Run-time platform copy
import os
import shutil
import sys


def make_copy(source, target):
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for entry in sorted(os.listdir(source)):
        os.symlink(os.path.join(source, entry), os.path.join(target, entry))
    print(f"platform copy: {target} (links to {source})")


def editable(target, relative):
    """Replace the linked file (and linked folders above it) by real copies, then return its path."""
    parts = relative.split("/")
    path = target
    for part in parts[:-1]:
        path = os.path.join(path, part)
        if os.path.islink(path):
            real = os.path.realpath(path)
            os.unlink(path)
            os.makedirs(path)
            for entry in sorted(os.listdir(real)):
                os.symlink(os.path.join(real, entry), os.path.join(path, entry))
    path = os.path.join(path, parts[-1])
    if os.path.islink(path):
        real = os.path.realpath(path)
        os.unlink(path)
        shutil.copyfile(real, path)
    return path


if __name__ == "__main__":
    make_copy(sys.argv[1], sys.argv[2])
