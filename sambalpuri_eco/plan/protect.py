import os
import re
from pathlib import Path

from ..errors import InputError

COMMANDS = ("get_pins", "get_cells", "get_nets")
VALUE_OPTIONS = {"-filter", "-of_objects", "-hsc", "-top_net_of_hierarchical_group"}
COMMAND_START = re.compile(r"\[\s*(" + "|".join(COMMANDS) + r")\b")
VARIABLE = re.compile(r"\$(?:::)?(?:env\(([A-Za-z_]\w*)\)|\{([^}]*)\}|([A-Za-z_]\w*))")


def _command_end(text, start):
    depth_bracket, depth_brace, position = 1, 0, start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == "{":
            depth_brace += 1
        elif character == "}":
            depth_brace -= 1
        elif depth_brace == 0 and character == "[":
            depth_bracket += 1
        elif depth_brace == 0 and character == "]":
            depth_bracket -= 1
            if depth_bracket == 0:
                return position
        position += 1
    return len(text)


def _words(text):
    words, position = [], 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
            continue
        if character == "{":
            depth, end = 1, position + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(("braced", text[position + 1:end - 1]))
            position = end
        elif character == '"':
            end = position + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            words.append(("quoted", text[position + 1:end]))
            position = end + 1
        elif character == "[":
            position = _command_end(text, position + 1) + 1
            words.append(("command", ""))
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] == "\\":
                    end += 2
                    continue
                if text[end] == "[":
                    end = _command_end(text, end + 1) + 1
                    continue
                end += 1
            words.append(("bare", text[position:end]))
            position = end
    return words


def _expand(word, environment):
    def lookup(match):
        name = match.group(1) or match.group(2) or match.group(3)
        if match.group(1) is not None:
            return environment.get(name, os.environ.get(name, match.group(0)))
        return match.group(0)
    return VARIABLE.sub(lookup, word)


def _unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdc_names(text, environment):
    text = re.sub(r"\\\n", " ", text)
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    found = set()
    for match in COMMAND_START.finditer(text):
        end = _command_end(text, match.end())
        skip = False
        for kind, word in _words(text[match.end():end]):
            if skip:
                skip = False
                continue
            if kind == "command":
                continue
            if kind == "bare" and word.startswith("-"):
                skip = word in VALUE_OPTIONS
                continue
            for name in (word.split() if kind == "braced" else [word]):
                name = _unescape(_expand(name, environment))
                if name and "$" not in name:
                    found.add(name)
    return found


def protected_objects(config):
    found = set()
    for mode in config.modes:
        for path in mode.sdc:
            try:
                text = Path(path).read_text()
            except OSError as error:
                raise InputError(path, f"cannot be read ({error.strerror})")
            found |= sdc_names(text, mode.env)
    found.update(config.dont_touch_cells)
    found.update(config.dont_touch_nets)
    return found


def pattern_regex(pattern):
    """SDC patterns know * and ? only; brackets are literal bus indices."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def is_pattern(name):
    return "*" in name or "?" in name


class Protection:
    def __init__(self, protected, config):
        protected = set(protected or ())
        self.names = {name for name in protected if not is_pattern(name)}
        self.patterns = [pattern_regex(name) for name in protected if is_pattern(name)]
        self.pin_owners = {name.rsplit("/", 1)[0] for name in self.names if "/" in name}
        self.dont_touch_cells = [pattern_regex(name) for name in config.dont_touch_cells]
        self.dont_touch_nets = [pattern_regex(name) for name in config.dont_touch_nets]

    def named(self, name):
        return name in self.names or any(pattern.match(name) for pattern in self.patterns)

    def instance_named(self, instance, pins=()):
        if self.named(instance) or instance in self.pin_owners:
            return True
        return any(self.named(f"{instance}/{pin}") for pin in pins)

    def cell_dont_touch(self, instance):
        return any(pattern.match(instance) for pattern in self.dont_touch_cells)

    def net_dont_touch(self, net):
        return any(pattern.match(net) for pattern in self.dont_touch_nets)
