#!/usr/bin/env python3
"""Commands and options of the layout scripts, looked up in OpenROAD and laypnr"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LAYOUT_FOLDERS = ("flow", "scripts", "constraints")
HOOK_FILES = ("tools/router_steps.tcl",)
ROUTER = "laypnr"
OPENROAD = "openroad"
PROBE_TIMEOUT = 120

# laypnr's repair_routed_timing hands these lists on to other commands.
FORWARDED_OPTIONS = {
    "repair_routed_timing": {
        "-extract_args": "extract_parasitics",
        "-repair_args": "repair_timing",
        "-hold_args": "repair_timing",
        "-design_args": "repair_design",
        "-route_args": "detailed_route",
    },
}

# Arguments of these Tcl commands are plain values, never options.
VALUE_BUILTINS = {"list", "lappend", "set", "concat", "linsert", "lreplace", "lset", "dict",
                  "format", "error", "return", "append", "incr", "join", "lindex", "lrange",
                  "string", "expr", "puts", "variable", "global", "upvar", "exec"}

OPTION = re.compile(r"^-[A-Za-z_][A-Za-z0-9_]*$")

CLASSES = (
    ("builtin", "Tcl built-in"),
    ("own", "own proc"),
    ("hook", "hook proc (tools/)"),
    ("sourced", "proc of a sourced helper"),
    ("openroad", "OpenROAD command"),
    ("openroad_option", "OpenROAD option"),
    ("odb", "odb or timer method"),
    ("router", "router-only command"),
    ("router_option", "router-only option"),
    ("unknown", "unknown"),
)


class ParseError(Exception):
    pass


# Parser
# Words keep their offsets in the file, so that script bodies are parsed in
# place and every command keeps its true line.

class Word:
    def __init__(self, kind, start, end, subs, literal, expand):
        self.kind = kind          # brace, quote or bare
        self.start = start        # content, without braces or quotes
        self.end = end
        self.subs = subs          # command lists of [ ] substitutions
        self.literal = literal
        self.expand = expand


class Command:
    def __init__(self, words, offset):
        self.words = words
        self.offset = offset


class Source:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.line_starts = [0] + [m.end() for m in re.finditer("\n", text)]

    def line(self, offset):
        low, high = 0, len(self.line_starts) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if self.line_starts[middle] <= offset:
                low = middle
            else:
                high = middle - 1
        return low + 1

    def word_text(self, word):
        return self.text[word.start:word.end]

    def fail(self, offset, message):
        raise ParseError(f"{self.path}:{self.line(offset)}: {message}")

    def match_brace(self, i, limit):
        depth = 0
        while i < limit:
            c = self.text[i]
            if c == "\\":
                i += 2
                continue
            if c == "{":
                depth += 1
            elif c == "}":
                depth -= 1
                if depth == 0:
                    return i
            i += 1
        self.fail(i, "missing close-brace")

    def skip_blanks(self, i, limit):
        s = self.text
        while i < limit:
            if s[i] in " \t\r":
                i += 1
            elif s.startswith("\\\n", i):
                i += 2
            else:
                break
        return i

    def parse_variable(self, i, limit, subs):
        """At a $: returns the offset after the variable and whether there was one."""
        s = self.text
        j = i + 1
        if j < limit and s[j] == "{":
            close = s.find("}", j)
            if close < 0 or close >= limit:
                self.fail(i, "missing close-brace of a variable name")
            return close + 1, True
        start = j
        while j < limit:
            if s[j].isalnum() or s[j] == "_":
                j += 1
            elif s.startswith("::", j):
                j += 2
            else:
                break
        if j == start:
            return i + 1, False
        if j < limit and s[j] == "(":
            j += 1
            while j < limit and s[j] != ")":
                if s[j] == "\\":
                    j += 2
                elif s[j] == "[":
                    commands, j = self.parse_script(j + 1, limit, "]")
                    subs.append(commands)
                elif s[j] == "$":
                    j, _ = self.parse_variable(j, limit, subs)
                else:
                    j += 1
            if j >= limit:
                self.fail(i, "missing ) of an array index")
            j += 1
        return j, True

    def parse_word(self, i, limit, terminator):
        s = self.text
        expand = False
        if s.startswith("{*}", i) and i + 3 < limit and s[i + 3] not in " \t\r\n;":
            expand = True
            i += 3
        subs = []
        if s[i] == "{":
            close = self.match_brace(i, limit)
            word = Word("brace", i + 1, close, subs, True, expand)
            i = close + 1
        elif s[i] == '"':
            j = i + 1
            literal = True
            while True:
                if j >= limit:
                    self.fail(i, "missing close-quote")
                c = s[j]
                if c == '"':
                    break
                if c == "\\":
                    j += 2
                elif c == "[":
                    commands, j = self.parse_script(j + 1, limit, "]")
                    subs.append(commands)
                    literal = False
                elif c == "$":
                    j, found = self.parse_variable(j, limit, subs)
                    literal = literal and not found
                else:
                    j += 1
            word = Word("quote", i + 1, j, subs, literal, expand)
            i = j + 1
        else:
            j = i
            literal = True
            while j < limit:
                c = s[j]
                if c in " \t\r\n;" or (terminator and c == terminator) or s.startswith("\\\n", j):
                    break
                if c == "\\":
                    j += 2
                elif c == "[":
                    commands, j = self.parse_script(j + 1, limit, "]")
                    subs.append(commands)
                    literal = False
                elif c == "$":
                    j, found = self.parse_variable(j, limit, subs)
                    literal = literal and not found
                else:
                    j += 1
            word = Word("bare", i, j, subs, literal, expand)
            i = j
        if i < limit and s[i] not in " \t\r\n;" and not (terminator and s[i] == terminator) \
                and not s.startswith("\\\n", i):
            self.fail(i, f"extra characters after a {word.kind} word")
        return word, i

    def parse_script(self, i, limit, terminator=None):
        """Commands from offset i up to limit, or up to the terminator."""
        s = self.text
        commands = []
        while True:
            i = self.skip_blanks(i, limit)
            if i >= limit:
                if terminator:
                    self.fail(i, f"missing {terminator}")
                return commands, i
            c = s[i]
            if c in "\n;":
                i += 1
                continue
            if terminator and c == terminator:
                return commands, i + 1
            if c == "#":
                while i < limit and s[i] != "\n":
                    i += 2 if s[i] == "\\" else 1
                continue
            words = []
            start = i
            while True:
                i = self.skip_blanks(i, limit)
                if i >= limit or s[i] in "\n;" or (terminator and s[i] == terminator):
                    break
                word, i = self.parse_word(i, limit, terminator)
                words.append(word)
            commands.append(Command(words, start))

    def split_list(self, start, end):
        """Elements of a Tcl list held in text[start:end], as words."""
        s = self.text
        elements = []
        i = start
        while True:
            while i < end and s[i] in " \t\r\n":
                i += 1
            if i >= end:
                return elements
            if s[i] == "{":
                close = self.match_brace(i, end)
                elements.append(Word("brace", i + 1, close, [], True, False))
                i = close + 1
            elif s[i] == '"':
                j = i + 1
                while j < end and s[j] != '"':
                    j += 2 if s[j] == "\\" else 1
                elements.append(Word("quote", i + 1, j, [], True, False))
                i = j + 1
            else:
                j = i
                while j < end and s[j] not in " \t\r\n":
                    j += 2 if s[j] == "\\" else 1
                elements.append(Word("bare", i, j, [], True, False))
                i = j

    def expression_subs(self, start, end):
        """Command substitutions in an expression held in text[start:end]."""
        s = self.text
        found = []
        i = start
        while i < end:
            c = s[i]
            if c == "\\":
                i += 2
            elif c == "[":
                commands, i = self.parse_script(i + 1, end, "]")
                found.append(commands)
            elif c == "$":
                subs = []
                i, _ = self.parse_variable(i, end, subs)
                found.extend(subs)
            elif c == "{":
                i = self.match_brace(i, end) + 1
            else:
                i += 1
        return found


# Collection

Use = collections.namedtuple("Use", "path line zone")


class Inventory:
    def __init__(self, root):
        self.root = root
        self.commands = collections.defaultdict(list)   # name -> uses
        self.options = collections.defaultdict(list)    # (command, option) -> uses
        self.methods = collections.defaultdict(list)    # method -> uses
        self.procs = {}                                  # name -> (class, path)
        self.dynamic = []                                # (use, command, why, text)
        self.sources = set()

    def relative(self, path):
        relative = os.path.relpath(path, self.root)
        return path if relative.startswith("..") else relative

    def read(self, path, zone, record=True):
        with open(path, encoding="utf-8") as handle:
            source = Source(self.relative(path), handle.read())
        commands, _ = source.parse_script(0, len(source.text))
        Walker(self, source, zone, record).walk(commands)


class Walker:
    def __init__(self, inventory, source, zone, record):
        self.inventory = inventory
        self.source = source
        self.zone = zone
        self.record = record

    def use(self, offset):
        return Use(self.source.path, self.source.line(offset), self.zone)

    def text(self, word):
        return self.source.word_text(word)

    def walk(self, commands):
        for command in commands:
            self.command(command)

    def subs(self, word):
        for commands in word.subs:
            self.walk(commands)

    def script(self, word):
        """A word that holds a script: braced, quoted, or one [list ...]."""
        if word.kind in ("brace", "quote"):
            commands, _ = self.source.parse_script(word.start, word.end)
            self.walk(commands)
            return
        text = self.text(word)
        if len(word.subs) == 1 and text.startswith("[list ") and text.endswith("]"):
            inner = word.subs[0][0]
            self.command(Command(inner.words[1:], inner.offset))
            return
        self.subs(word)
        self.dynamic(word, "script given at run time")

    def expression(self, word):
        if word.kind == "brace":
            for commands in self.source.expression_subs(word.start, word.end):
                self.walk(commands)
        else:
            self.subs(word)

    def dynamic(self, word, why, command=None):
        if self.record:
            self.inventory.dynamic.append((self.use(word.start), command, why, self.text(word)))

    def add_command(self, name, offset):
        if self.record:
            self.inventory.commands[name].append(self.use(offset))

    def add_option(self, name, option, offset):
        if self.record:
            self.inventory.options[(name, option)].append(self.use(offset))

    def command(self, command):
        words = command.words
        if not words:
            return
        first = words[0]
        if not first.literal or first.expand:
            self.subs(first)
            text = self.text(first)
            if (text.startswith("$") or text.startswith("[")) and len(words) > 1 and words[1].literal:
                if self.record:
                    self.inventory.methods[self.text(words[1])].append(self.use(command.offset))
                for word in words[2:]:
                    self.subs(word)
            else:
                self.dynamic(first, "command name given at run time")
                for word in words[1:]:
                    self.subs(word)
            return

        name = self.text(first).lstrip(":")
        self.add_command(name, command.offset)
        handled = self.special(name, words)
        forwarded = FORWARDED_OPTIONS.get(name, {})
        for index, word in enumerate(words[1:], 1):
            if index in handled:
                continue
            text = self.text(word)
            if word.kind != "brace" and word.literal and not word.expand and OPTION.match(text) \
                    and name not in VALUE_BUILTINS:
                self.add_option(name, text, word.start)
                if text in forwarded and index + 1 < len(words):
                    self.forward(forwarded[text], words[index + 1])
                    handled.add(index + 1)
            elif word.expand and not word.literal:
                self.dynamic(word, "arguments expanded at run time", name)
            self.subs(word)

    def forward(self, target, word):
        """Options in a list that a command hands on to another command."""
        self.add_command(target, word.start)
        if word.kind == "brace":
            for element in self.source.split_list(word.start, word.end):
                if OPTION.match(self.text(element)):
                    self.add_option(target, self.text(element), element.start)
        elif len(word.subs) == 1 and self.text(word).startswith("[list "):
            for element in word.subs[0][0].words[1:]:
                if element.literal and OPTION.match(self.text(element)):
                    self.add_option(target, self.text(element), element.start)
        else:
            self.dynamic(word, "arguments given at run time", target)
        self.subs(word)

    def special(self, name, words):
        """Walks the script and expression words of a command; returns their indices."""
        count = len(words)
        text = [self.text(word) for word in words]
        done = set()

        def script(index):
            if index < count:
                self.script(words[index])
                done.add(index)

        def expression(index):
            if index < count:
                self.expression(words[index])
                done.add(index)

        if name == "proc" and count == 4:
            kind = {"layout": "own", "tools": "hook"}.get(self.zone, "sourced")
            self.inventory.procs.setdefault(text[1].lstrip(":"), (kind, self.source.path))
            done.update({1, 2})
            script(3)
        elif name == "if":
            index = 1
            while index < count:
                expression(index)
                index += 1
                if index < count and text[index] == "then":
                    done.add(index)
                    index += 1
                script(index)
                index += 1
                if index < count and text[index] == "elseif":
                    done.add(index)
                    index += 1
                    continue
                if index < count and text[index] == "else":
                    done.add(index)
                    index += 1
                script(index)
                break
        elif name == "while":
            expression(1)
            script(2)
        elif name == "for":
            script(1)
            expression(2)
            script(3)
            script(4)
        elif name in ("foreach", "lmap"):
            script(count - 1)
        elif name == "dict" and count > 1 and text[1] in ("for", "map", "update", "with"):
            script(count - 1)
        elif name in ("catch", "time"):
            script(1)
        elif name == "eval":
            if count == 2:
                script(1)
            else:
                self.dynamic(words[0], "eval of several words")
        elif name == "uplevel":
            script(count - 1)
        elif name == "namespace" and count > 1 and text[1] in ("eval", "inscope"):
            script(count - 1)
        elif name == "expr":
            for index in range(1, count):
                expression(index)
        elif name == "apply" and count > 1 and words[1].kind == "brace":
            parts = self.source.split_list(words[1].start, words[1].end)
            if len(parts) >= 2:
                self.script(parts[1])
            done.add(1)
        elif name in ("lsort", "lsearch"):
            for index in range(1, count - 1):
                if text[index] == "-command":
                    script(index + 1)
        elif name == "tee":
            script(count - 1)
        elif name == "gui::show":
            script(1)
        elif name == "switch":
            index = 1
            while index < count and text[index].startswith("-"):
                done.add(index)
                index += 1
                if text[index - 1] == "--":
                    break
            index += 1
            if count - index == 1 and words[index].kind == "brace":
                pairs = self.source.split_list(words[index].start, words[index].end)
                for body in pairs[1::2]:
                    if self.text(body) != "-":
                        self.script(body)
                done.add(index)
            else:
                for body in range(index + 1, count, 2):
                    if text[body] != "-":
                        script(body)
        elif name == "try":
            script(1)
            index = 2
            while index < count:
                if text[index] in ("on", "trap"):
                    done.update({index, index + 1, index + 2})
                    script(index + 3)
                    index += 4
                elif text[index] == "finally":
                    done.add(index)
                    script(index + 1)
                    index += 2
                else:
                    index += 1
        elif name == "source" and count > 1:
            if words[-1].literal:
                self.inventory.sources.add(text[-1])
            else:
                self.dynamic(words[-1], "file named at run time", "source")
        return done


# Probes

PROBE = r"""
fconfigure stdout -buffering line
set child [interp create]

# Options that a command's own argument parser takes: the keys and flags of
# parse_key_args in its body, and in the procs that it hands its name to.
proc parser_options {name} {
  set found {}
  set queue [list [namespace which -command $name] own]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue procedure mode]
    if {$procedure eq "" || [dict exists $seen $procedure] || [catch {info body $procedure} body]} {
      continue
    }
    dict set seen $procedure 1
    set body [string map [list "\\\n" " "] $body]
    set handed [expr {$mode eq "own" ? "\"?[regsub -all {\W} $name {\\&}]\"?" : {\$cmd}}]
    foreach line [split $body \n] {
      if {[regexp {parse_key_args\s+(\S+)} $line -> key_owner] &&
          ($mode eq "own" || $key_owner in [list {$cmd} "\"$name\"" $name])} {
        foreach option [regexp -all -inline {\-[A-Za-z_][A-Za-z0-9_]*} $line] {
          dict set found $option 1
        }
      }
      foreach callee [regexp -all -inline "\[A-Za-z_\]\[A-Za-z0-9_:\]*(?=\\s+${handed}(\\s|\$))" $line] {
        set space [namespace qualifiers $procedure]
        foreach candidate [list ${space}::$callee ::sta::$callee ::$callee] {
          if {[info procs $candidate] ne ""} {
            lappend queue $candidate called
            break
          }
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

foreach name $command_names {
  set builtin [expr {[llength [$child eval [list info commands ::$name]]] > 0}]
  set exists [expr {[llength [info commands ::$name]] > 0}]
  puts "@command $name $builtin $exists"
}
foreach name $option_commands {
  if {[llength [info commands ::$name]] == 0} {
    continue
  }
  set text ""
  catch {tee -quiet -variable text [list help $name]}
  puts "@help-begin $name"
  puts $text
  puts "@help-end $name"
  puts "@parser $name [parser_options $name]"
}

# Methods of database and timer objects are SWIG commands named after
# their class, as in ::odb::dbInst_getName or ::sta::Path_slack.
foreach name $method_names {
  set found 0
  foreach command [concat [info commands ::odb::*_$name] [info commands ::sta::*_$name]] {
    if {[regexp "^::(odb|sta)::(db)?\[A-Z\]\[A-Za-z0-9\]*_$name\$" $command]} {
      set found 1
    }
  }
  puts "@method $name $found"
}
puts "@done"
"""


def tcl_list(names):
    return "{" + " ".join("{" + name + "}" for name in sorted(names)) + "}"


def run_probe(tool, command_names, option_commands, method_names, work_dir):
    script = os.path.join(work_dir, f"probe_{tool}.tcl")
    with open(script, "w") as handle:
        handle.write(f"set command_names {tcl_list(command_names)}\n")
        handle.write(f"set option_commands {tcl_list(option_commands)}\n")
        handle.write(f"set method_names {tcl_list(method_names)}\n")
        handle.write(PROBE)
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", script], cwd=work_dir,
                                capture_output=True, text=True, timeout=PROBE_TIMEOUT)
    except FileNotFoundError:
        sys.exit(f"command_inventory: {tool} is not installed")
    except subprocess.TimeoutExpired:
        sys.exit(f"command_inventory: the {tool} probe ran past {PROBE_TIMEOUT} s")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "@done" not in lines:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"command_inventory: the {tool} probe failed (exit {result.returncode})")
    return parse_probe(lines, tool)


def help_options(name, text):
    """Option names of a command's help: its usage lines and option rows."""
    options = set()
    lines = text.splitlines()
    usage = None
    for index, line in enumerate(lines):
        if line == name or line.startswith(name + " "):
            usage = index
            break
    if usage is None:
        return options
    index = usage
    while index < len(lines) and lines[index].strip():
        options.update(re.findall(r"(?<![\w-])(-[A-Za-z_][A-Za-z0-9_]*)", lines[index]))
        index += 1
    for line in lines[index:]:
        row = re.match(r"^\s+(-[A-Za-z_][A-Za-z0-9_]*)\s\s", line)
        if row:
            options.add(row.group(1))
    return options


def parse_probe(lines, tool):
    found = {"builtin": set(), "exists": set(), "help": {}, "parser": {}, "methods": set(),
             "seen_commands": set(), "seen_methods": set()}
    help_name = None
    help_lines = []
    for line in lines:
        if help_name is not None:
            if line == f"@help-end {help_name}":
                found["help"][help_name] = help_options(help_name, "\n".join(help_lines))
                help_name = None
            else:
                help_lines.append(line)
            continue
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "@command" and len(fields) == 4:
            found["seen_commands"].add(fields[1])
            if fields[2] == "1":
                found["builtin"].add(fields[1])
            if fields[3] == "1":
                found["exists"].add(fields[1])
        elif fields[0] == "@help-begin":
            help_name = fields[1]
            help_lines = []
        elif fields[0] == "@parser":
            found["parser"][fields[1]] = set(fields[2:])
        elif fields[0] == "@method" and len(fields) == 3:
            found["seen_methods"].add(fields[1])
            if fields[2] == "1":
                found["methods"].add(fields[1])
    if help_name is not None:
        sys.exit(f"command_inventory: the {tool} probe cut off in the help of {help_name}")
    return found


def launch_options(tool):
    try:
        result = subprocess.run([tool, "-help"], capture_output=True, text=True, timeout=PROBE_TIMEOUT)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        sys.exit(f"command_inventory: {tool} -help failed: {error}")
    text = result.stdout + result.stderr
    options = set(re.findall(r"(?<![\w-])(--?[A-Za-z_][A-Za-z0-9_-]*)", text.split("\n\n")[0]))
    if not options:
        sys.exit(f"command_inventory: {tool} -help listed no options")
    return options


def make_calls(root):
    """Options on the router's command lines in the make files."""
    calls = collections.defaultdict(list)
    paths = [os.path.join(root, "Makefile")]
    tools_dir = os.path.join(root, "tools")
    paths += sorted(os.path.join(tools_dir, name) for name in os.listdir(tools_dir) if name.endswith(".mk"))
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                for match in re.finditer(rf"(?<![\w/-]){ROUTER}((?:\s+--?[A-Za-z_][\w-]*)*)", line):
                    zone = "tools" if os.path.relpath(path, root).startswith("tools/") else "layout"
                    for option in match.group(1).split():
                        calls[option].append(Use(os.path.relpath(path, root), number, zone))
    if not calls:
        sys.exit(f"command_inventory: no {ROUTER} command line found in the make files")
    return calls


# Classes

def classify(inventory, openroad, router):
    entries = []   # (kind, name, class, uses)
    for name, uses in inventory.commands.items():
        if name in inventory.procs:
            kind = inventory.procs[name][0]
        elif name in openroad["builtin"]:
            kind = "builtin"
        elif name in openroad["exists"]:
            kind = "openroad"
        elif name in router["exists"]:
            kind = "router"
        else:
            kind = "unknown"
        entries.append(("command", name, kind, uses))

    command_class = {name: kind for _, name, kind, _ in entries}
    for (name, option), uses in inventory.options.items():
        owner = command_class.get(name, "unknown")
        if owner in ("builtin", "own", "hook", "sourced"):
            kind = owner
        elif owner == "openroad":
            known = openroad["help"].get(name, set()) | openroad["parser"].get(name, set())
            if option in known:
                kind = "openroad_option"
            elif option in router["help"].get(name, set()) | router["parser"].get(name, set()):
                kind = "router_option"
            else:
                kind = "unknown"
        elif owner == "router":
            known = router["help"].get(name, set()) | router["parser"].get(name, set())
            kind = "router_option" if option in known else "unknown"
        else:
            kind = "unknown"
        entries.append(("option", f"{name} {option}", kind, uses))

    for name, uses in inventory.methods.items():
        if name in openroad["methods"]:
            kind = "odb"
        elif name in router["methods"]:
            kind = "router"
        else:
            kind = "unknown"
        entries.append(("method", name, kind, uses))
    return entries


def where(uses, limit=6):
    places = [f"{use.path}:{use.line}" for use in uses]
    unique = list(dict.fromkeys(places))
    shown = ", ".join(unique[:limit])
    return shown + (f" and {len(unique) - limit} more" if len(unique) > limit else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*", help="further files to read as layout scripts")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--out", help="write the inventory to this file as well")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)

    inventory = Inventory(root)
    layout_files = []
    for folder in LAYOUT_FOLDERS:
        for directory, _, names in os.walk(os.path.join(root, folder)):
            layout_files += [os.path.join(directory, name) for name in names if name.endswith((".tcl", ".sdc"))]
    layout_files = sorted(layout_files) + [os.path.abspath(path) for path in arguments.files]
    if not layout_files:
        sys.exit("command_inventory: no layout scripts found")
    try:
        for path in layout_files:
            inventory.read(path, "layout")
        for name in HOOK_FILES:
            path = os.path.join(root, name)
            if os.path.exists(path):
                inventory.read(path, "tools")
        for path in sorted(inventory.sources):
            if os.path.isabs(path):
                if not os.path.exists(path):
                    sys.exit(f"command_inventory: sourced file {path} is missing")
                inventory.read(path, "definitions-only", record=False)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"command_inventory: {error}")

    command_names = {name for name in inventory.commands if name not in inventory.procs}
    option_commands = {name for name, _ in inventory.options if name not in inventory.procs}
    with tempfile.TemporaryDirectory() as work_dir:
        openroad = run_probe(OPENROAD, command_names, option_commands, inventory.methods, work_dir)
        router = run_probe(ROUTER, command_names, option_commands, inventory.methods, work_dir)
    for found, tool in ((openroad, OPENROAD), (router, ROUTER)):
        if found["seen_commands"] != command_names or found["seen_methods"] != set(inventory.methods):
            sys.exit(f"command_inventory: the {tool} probe left out some names")

    entries = classify(inventory, openroad, router)

    openroad_launch = launch_options(OPENROAD)
    router_launch = launch_options(ROUTER)
    for option, uses in make_calls(root).items():
        if option in openroad_launch:
            kind = "openroad_option"
        elif option in router_launch:
            kind = "router_option"
        else:
            kind = "unknown"
        entries.append(("launch", f"{ROUTER} {option}", kind, uses))

    # Report
    lines = []
    labels = dict(CLASSES)
    counts = collections.Counter((kind, category) for category, _, kind, _ in entries)
    lines.append(f"Layout scripts read: {len(layout_files)}; hook files: "
                 f"{', '.join(name for name in HOOK_FILES if os.path.exists(os.path.join(root, name))) or 'none'}")
    lines.append("")
    lines.append(f"{'class':28} {'commands':>9} {'options':>8} {'methods':>8} {'launch':>7}")
    for kind, label in CLASSES:
        row = [counts[(kind, category)] for category in ("command", "option", "method", "launch")]
        if any(row):
            lines.append(f"{label:28} {row[0]:9} {row[1]:8} {row[2]:8} {row[3]:7}")
    lines.append("")
    failures = []
    for kind, label in CLASSES:
        group = sorted((entry for entry in entries if entry[2] == kind), key=lambda entry: (entry[0], entry[1]))
        if not group:
            continue
        lines.append(f"{label}:")
        for category, name, _, uses in group:
            lines.append(f"  {category:7} {name:44} {where(uses)}")
            outside = [use for use in uses if use.zone == "layout"]
            if kind == "unknown":
                failures.append(f"{category} {name} fits no class ({where(uses)})")
            elif kind in ("router", "router_option") and outside:
                failures.append(f"{category} {name} is served by the router only ({where(outside)})")
        lines.append("")
    # Plain Tcl and own procs take no options of the tools, so their
    # expanded arguments are left out of this list.
    command_class = {name: kind for category, name, kind, _ in entries if category == "command"}
    not_followed = collections.defaultdict(list)
    for use, command, why, text in inventory.dynamic:
        if command_class.get(command) in ("builtin", "own", "hook", "sourced") and command != "source":
            continue
        label = f"{command}: {why}: {text}" if command else f"{why}: {text}"
        not_followed[label].append(use)
    if not_followed:
        lines.append("Not followed, because given at run time:")
        for label, uses in sorted(not_followed.items()):
            lines.append(f"  {label}  ({where(uses, 3)})")
        lines.append("")
    if failures:
        lines.append("FAIL")
        lines += [f"  {failure}" for failure in failures]
    else:
        lines.append("pass: every entry is classified and only tools/ uses the router's own commands")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
