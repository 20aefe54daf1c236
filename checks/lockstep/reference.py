#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

PREFIX = "ref_"

# Kit cells that the RTL instantiates. Their models hold no state of a design, so both copies
# share them.
KIT_CELL = re.compile(r"^sg13g2_\w+$")

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "and", "assert", "assign", "assume",
    "automatic", "begin", "bit", "break", "byte", "case", "casex", "casez", "const", "continue",
    "cover", "default", "disable", "do", "else", "end", "endcase", "endfunction", "endgenerate",
    "endmodule", "endtask", "enum", "for", "foreach", "forever", "function", "generate", "genvar",
    "if", "iff", "initial", "inout", "input", "int", "integer", "localparam", "logic", "longint",
    "module", "negedge", "not", "or", "output", "packed", "parameter", "posedge", "priority",
    "property", "reg", "repeat", "return", "shortint", "signed", "struct", "task", "typedef",
    "union", "unique", "unique0", "unsigned", "var", "void", "while", "wire",
}

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"|[A-Za-z_][A-Za-z0-9_$]*|\s+|.", re.S)


class GenerateError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Writes the RTL of a commit with every module renamed, to be simulated beside the current RTL.")
    parser.add_argument("--commit", required=True, help="commit whose design.json and RTL are taken")
    parser.add_argument("--patches", help="folder of that commit whose *.patch files are applied first, in name order")
    parser.add_argument("--out", required=True, help="folder for the renamed files and files.f")
    return parser.parse_args()


# GIT
def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise GenerateError(f"git {' '.join(arguments)}: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    return result.stdout


def resolve(commit):
    try:
        full = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}").strip()
    except GenerateError:
        raise GenerateError(f"commit {commit} is not in this repository")
    if subprocess.run(["git", "merge-base", "--is-ancestor", full, "HEAD"]).returncode != 0:
        raise GenerateError(f"commit {commit} is not reachable from HEAD")
    return full


# PATCHES
# The release's patches are applied as its own build applied them: every *.patch of the folder in
# name order, with -p1 and no fuzz, to the files of the commit. Files that only a patch touches
# (the bench) are taken along so that the patch applies, and then left out.
def patched_paths(patch):
    paths = set()
    for line in patch.splitlines():
        if line.startswith(("--- ", "+++ ")):
            name = line[4:].split("\t")[0].strip()
            if name != "/dev/null":
                paths.add(name.split("/", 1)[1] if "/" in name else name)
    return paths


def release_sources(commit, files, folder):
    if not folder:
        return {path: git("show", f"{commit}:{path}") for path in files}, []
    listing = git("ls-tree", "--name-only", f"{commit}:{folder.rstrip('/')}").split()
    names = sorted(name for name in listing if name.endswith(".patch"))
    if not names:
        raise GenerateError(f"no *.patch in {folder} of {commit}")
    patches = [(name, git("show", f"{commit}:{folder.rstrip('/')}/{name}")) for name in names]
    touched = set(files).union(*(patched_paths(patch) for _, patch in patches))
    present = set(git("ls-tree", "-r", "--name-only", commit).split())
    with tempfile.TemporaryDirectory() as work:
        for path in touched & present:
            os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
            with open(os.path.join(work, path), "w") as stream:
                stream.write(git("show", f"{commit}:{path}"))
        for name, patch in patches:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s", "-d", work],
                                    input=patch, capture_output=True, text=True)
            if result.returncode != 0:
                raise GenerateError(f"{folder}/{name} does not apply to {commit[:12]}: "
                                    f"{(result.stdout + result.stderr).strip()}")
        sources = {}
        for path in files:
            with open(os.path.join(work, path)) as stream:
                sources[path] = stream.read()
    return sources, names


# RENAMING
def code_tokens(text):
    """Tokens with their text, comments and strings kept as single tokens."""
    return [match.group(0) for match in TOKEN.finditer(text)]


def significant(tokens, index, step):
    """Index of the next token in the direction of step that is neither space nor comment."""
    index += step
    while 0 <= index < len(tokens) and (tokens[index].isspace() or tokens[index].startswith(("//", "/*"))):
        index += step
    return index if 0 <= index < len(tokens) else None


def is_identifier(token):
    return re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token) is not None


def instantiated(tokens, index):
    """True where tokens[index] names the module of an instance: NAME #( or NAME INSTANCE [RANGE] (."""
    after = significant(tokens, index, 1)
    if after is None:
        return False
    if tokens[after] == "#":
        return True
    if not is_identifier(tokens[after]) or tokens[after] in KEYWORDS:
        return False
    following = significant(tokens, after, 1)
    while following is not None and tokens[following] == "[":
        while following is not None and tokens[following] != "]":
            following = significant(tokens, following, 1)
        following = None if following is None else significant(tokens, following, 1)
    return following is not None and tokens[following] == "("


def declared_modules(tokens):
    names = []
    for index, token in enumerate(tokens):
        if token == "module":
            after = significant(tokens, index, 1)
            if after is not None and is_identifier(tokens[after]):
                names.append(tokens[after])
    return names


def rename(tokens, names):
    renamed = list(tokens)
    for index, token in enumerate(tokens):
        if token not in names:
            continue
        before = significant(tokens, index, -1)
        if (before is not None and tokens[before] == "module") or instantiated(tokens, index):
            renamed[index] = PREFIX + token
    return renamed


def unrenamed_instances(tokens):
    """Module names of instances that are neither renamed nor a kit cell."""
    found = []
    for index, token in enumerate(tokens):
        if not is_identifier(token) or token in KEYWORDS or token.startswith(PREFIX) or KIT_CELL.match(token):
            continue
        if instantiated(tokens, index):
            found.append(token)
    return found


# MAIN
def main():
    arguments = parse_arguments()
    commit = resolve(arguments.commit)
    design = json.loads(git("show", f"{commit}:design.json"))
    files = design["files"]
    macros = design.get("macros", [])
    if not files:
        raise GenerateError(f"design.json of {commit} lists no RTL files")

    texts, applied = release_sources(commit, files, arguments.patches)
    sources = {path: code_tokens(text) for path, text in texts.items()}
    modules = [name for tokens in sources.values() for name in declared_modules(tokens)]
    duplicates = sorted({name for name in modules if modules.count(name) > 1})
    if duplicates:
        raise GenerateError(f"modules declared twice: {', '.join(duplicates)}")
    if design["top"] not in modules:
        raise GenerateError(f"top {design['top']} is not declared in the RTL of {commit}")
    names = set(modules) | set(macros)

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)

    written = []
    problems = []
    for path, tokens in sources.items():
        renamed = rename(tokens, names)
        for name in unrenamed_instances(renamed):
            problems.append(f"{path}: instance of {name} is neither renamed nor a kit cell")
        target = os.path.join(arguments.out, os.path.basename(path))
        with open(target, "w") as stream:
            stream.write("".join(renamed))
        written.append(target)
    if problems:
        raise GenerateError("\n".join(problems))

    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        stream.write("".join(os.path.abspath(path) + "\n" for path in written))
    with open(os.path.join(arguments.out, "commit.txt"), "w") as stream:
        stream.write(commit + "\n")
        stream.write("".join(f"{arguments.patches.rstrip('/')}/{name}\n" for name in applied))
    patched = f" with {', '.join(applied)}" if applied else ""
    print(f"reference: {len(written)} files of {commit[:12]}{patched}, {len(modules)} modules and {len(macros)} "
          f"macros renamed to {PREFIX}*, top {PREFIX}{design['top']}")


if __name__ == "__main__":
    try:
        main()
    except (GenerateError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
