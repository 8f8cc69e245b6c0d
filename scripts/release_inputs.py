import argparse
import ast
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

REDIRECTION = re.compile(r"^[0-9]*[<>]+&?")
SEPARATORS = re.compile(r"[=,]")


class Repository:
    def __init__(self, commits):
        self.commits = commits
        self.blobs = {}
        for commit in commits:
            listing = subprocess.run(["git", "ls-tree", "-r", "-z", "--name-only", commit],
                                     check=True, capture_output=True).stdout.decode()
            self.blobs[commit] = set(name for name in listing.split("\0") if name)

    def is_file(self, path):
        return any(path in names for names in self.blobs.values())

    def files_under(self, folder):
        prefix = folder.rstrip("/") + "/"
        return sorted(set(name for names in self.blobs.values() for name in names if name.startswith(prefix)))

    def texts(self, path):
        for commit in self.commits:
            if path in self.blobs[commit]:
                yield commit, subprocess.run(["git", "show", f"{commit}:{path}"],
                                             check=True, capture_output=True).stdout.decode()


def commands(line):
    try:
        words = shlex.split(line, posix=True)
    except ValueError:
        words = [word.strip("'\"") for word in line.split()]
    command = []
    for word in words:
        if word in (";", "&&", "||", "|", "do", "then", "else"):
            if command:
                yield command
            command = []
        elif word.endswith(";"):
            command.append(word[:-1])
            yield command
            command = []
        else:
            command.append(word)
    if command:
        yield command


def path_pieces(word):
    word = REDIRECTION.sub("", word)
    for piece in SEPARATORS.split(word):
        piece = piece.strip("()'\"")
        if piece and not piece.startswith(("-", "$", "+", "/")) and "*" not in piece:
            yield os.path.normpath(piece)


class Inputs:
    def __init__(self, repository):
        self.repository = repository
        self.copies = {}
        self.files = set()
        self.seen = set()
        self.errors = []

    # the copy rule: each cp -r names the folders a copy takes, each mv a file it renames
    def read_copy_rule(self, lines):
        for line in lines:
            for command in commands(line):
                if len(command) >= 4 and command[0] == "cp" and command[1] == "-r":
                    destination = command[-1].rstrip("/")
                    for source in command[2:-1]:
                        source = os.path.normpath(source)
                        self.copies[os.path.join(destination, os.path.basename(source))] = source
                elif len(command) == 3 and command[0] == "mv":
                    self.copies[os.path.normpath(command[2])] = os.path.normpath(command[1])
        if not self.copies:
            self.errors.append("the copy rule has no cp -r line")

    def resolve(self, path):
        for _ in range(16):
            keys = [key for key in self.copies if path == key or path.startswith(key + "/")]
            if not keys:
                return path
            key = max(keys, key=len)
            path = self.copies[key] + path[len(key):]
        self.errors.append(f"copies of {path} do not end")
        return path

    def in_copy(self, path):
        return any(path == key or path.startswith(key + "/") for key in self.copies)

    # a path named by a rule or a configuration, as it appears in the build
    def add_path(self, path, from_config=False):
        copied = self.in_copy(path)
        source = self.resolve(path)
        if self.repository.is_file(source):
            if from_config and source.endswith((".rst", ".md")):
                return
            self.add_file(source)
        elif copied:
            # a folder of the copy that the bench reads as data brings every file in it
            for name in self.repository.files_under(source):
                self.add_file(name)

    def add_file(self, name):
        if name in self.seen:
            return
        self.seen.add(name)
        self.files.add(name)
        if name.endswith(".toml") or name.endswith(".json"):
            self.follow_config(name)
        elif name.endswith(".py"):
            self.follow_imports(name)
        elif name.endswith(".patch"):
            # the release's own folder beside its patches holds its design file, digests and unit bench
            for other in self.repository.files_under(os.path.dirname(name)):
                self.add_file(other)

    # the sign-off configuration, its include and its design file: every string that names a path
    # counts, but the documents it names are left out, since no build step reads them
    def follow_config(self, name):
        for commit, text in self.repository.texts(name):
            try:
                data = tomllib.loads(text) if name.endswith(".toml") else json.loads(text)
            except ValueError as error:
                self.errors.append(f"{name} at {commit} does not parse: {error}")
                continue
            variables = data.get("vars", {}) if name.endswith(".toml") else {}
            for value in strings(data):
                for key, setting in variables.items():
                    if isinstance(setting, str):
                        value = value.replace(f"${key}", setting)
                if "/" in value and not value.startswith("/") and " " not in value:
                    self.add_path(os.path.normpath(value), from_config=True)
                elif value.startswith("+"):
                    for word in value.split():
                        for piece in path_pieces(word.lstrip("+")):
                            self.add_path(piece, from_config=True)

    # Python modules that a named script imports from its own folder
    def follow_imports(self, name):
        folder = os.path.dirname(name)
        for commit, text in self.repository.texts(name):
            try:
                tree = ast.parse(text)
            except SyntaxError as error:
                self.errors.append(f"{name} at {commit} does not parse: {error}")
                continue
            for node in ast.walk(tree):
                modules = []
                if isinstance(node, ast.Import):
                    modules = [alias.name for alias in node.names]
                elif isinstance(node, ast.ImportFrom) and node.module and not node.level:
                    modules = [node.module]
                for module in modules:
                    local = os.path.join(folder, module.replace(".", "/") + ".py")
                    if self.repository.is_file(local):
                        self.add_file(local)

    # each patch reads the files it changes in the copy it is applied to
    def read_patches(self, lines):
        for line in lines:
            words = [word for command in commands(line) for word in command]
            patches = [os.path.normpath(word) for word in words
                       if word.endswith(".patch") and self.repository.is_file(os.path.normpath(word))]
            if not patches:
                continue
            if "-d" not in words[:-1]:
                self.errors.append(f"no -d folder for {' '.join(patches)}")
                continue
            folder = os.path.normpath(words[words.index("-d") + 1])
            for patch in patches:
                self.add_file(patch)
                for _, text in self.repository.texts(patch):
                    for target in re.findall(r"^--- (\S+)", text, re.MULTILINE):
                        if target != "/dev/null":
                            self.add_path(os.path.join(folder, target.split("/", 1)[1]))

    # the copy's own cp -r and mv lines are left out, since they move whole folders that the build
    # reads only in part
    def read_rules(self, lines):
        for line in lines:
            for command in commands(line):
                if command[0] == "mv" or command[:2] == ["cp", "-r"]:
                    continue
                # a sub-make's makefile is compared through what its rules expand to
                make = os.path.basename(command[0]) == "make"
                for index, word in enumerate(command):
                    if make and index > 0 and command[index - 1] == "-f":
                        continue
                    for piece in path_pieces(word):
                        self.add_path(piece)


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def joined_lines(paths):
    lines = []
    for path in paths:
        with open(path) as handle:
            lines.extend(line.rstrip("\n") for line in handle)
    return lines


def main():
    parser = argparse.ArgumentParser(description="committed files that a release's build reads")
    parser.add_argument("--commit", action="append", required=True)
    parser.add_argument("--copy-rule", action="append", default=[])
    parser.add_argument("--rules", action="append", default=[])
    arguments = parser.parse_args()

    inputs = Inputs(Repository(arguments.commit))
    copy_lines = joined_lines(arguments.copy_rule)
    inputs.read_copy_rule(copy_lines)
    inputs.read_patches(copy_lines)
    inputs.read_rules(copy_lines + joined_lines(arguments.rules))
    for error in inputs.errors:
        print(f"error: {error}", file=sys.stderr)
    if not inputs.files:
        print("error: no committed file found in the rules", file=sys.stderr)
    for name in sorted(inputs.files):
        print(name)
    return 1 if inputs.errors or not inputs.files else 0


if __name__ == "__main__":
    sys.exit(main())
