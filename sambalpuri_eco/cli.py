import argparse
import shutil
import sys
import tomllib
import traceback
from pathlib import Path

from . import __version__
from .config import expand, load_config
from .errors import InputError, ToolError

EXIT_OK = 0
EXIT_INTERNAL = 1
EXIT_INPUT = 2


class CommandLineError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise CommandLineError(message)


def parser():
    top = Parser(prog="sambalpuri-eco", description="Post-route timing ECO for routed IHP SG13G2 blocks.")
    top.add_argument("--version", action="version", version=f"sambalpuri-eco {__version__}")
    commands = top.add_subparsers(dest="command", metavar="COMMAND", parser_class=Parser)
    commands.required = True

    check = commands.add_parser("check", help="read and check every input; write check.json when all pass")
    check.add_argument("config", metavar="CONFIG")
    check.add_argument("--out", metavar="DIR", help="output folder (default: output.dir of the configuration)")

    analyze = commands.add_parser("analyze", help="check, extract, time every scenario and report every violation")
    analyze.add_argument("config", metavar="CONFIG")
    analyze.add_argument("--out", metavar="DIR", help="output folder (default: output.dir of the configuration)")

    fix = commands.add_parser("fix", help="rounds of planning, apply and extraction")
    fix.add_argument("config", metavar="CONFIG")
    fix.add_argument("--out", metavar="DIR", help="output folder (default: output.dir of the configuration)")

    apply = commands.add_parser("apply", help="replay a change list on the configured database")
    apply.add_argument("config", metavar="CONFIG")
    apply.add_argument("--changes", metavar="FILE", required=True, help="the change list to replay")
    apply.add_argument("--out", metavar="DIR", help="output folder (default: output.dir of the configuration)")

    make = commands.add_parser("make-changes", help="write an empty change list for the configured database")
    make.add_argument("config", metavar="CONFIG")
    make.add_argument("--out", metavar="FILE", required=True, help="the change list to write")

    calibrate = commands.add_parser("calibrate", help="compare the timers with signoff's netlist and SPEF")
    calibrate.add_argument("config", metavar="CONFIG")
    calibrate.add_argument("--signoff", metavar="DIR", required=True, help="signoff's run folder")
    calibrate.add_argument("--out", metavar="DIR", help="output folder (default: output.dir of the configuration)")
    return top


# OUTPUT FOLDER

def claim_output(config):
    out = config.out_dir
    if out is None:
        raise InputError(config.path, "no output folder: give --out or set output.dir")
    if out.exists():
        if not out.is_dir():
            raise InputError(out, "the output folder is a file")
        if any(out.iterdir()):
            raise InputError(out, "the output folder is not empty")
    else:
        out.mkdir(parents=True)
    return out


def make_promised_folder(arguments):
    # Even a configuration that fails to load leaves its output folder behind, created empty,
    # when the folder can still be told from the command line or from output.dir.
    folder = Path(arguments.out) if arguments.out else None
    if folder is None:
        try:
            data = tomllib.loads(Path(arguments.config).read_text())
            folder = expand(data["output"]["dir"], Path(arguments.config).parent.resolve(), arguments.config)
        except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError, KeyError, TypeError, InputError):
            return
    if not folder.exists():
        folder.mkdir(parents=True)


def empty_folder(out):
    # The folder was empty when the run claimed it, so everything in it is the run's own.
    for entry in out.iterdir():
        if entry.is_dir() and not entry.is_symlink():
            shutil.rmtree(entry)
        else:
            entry.unlink()


# COMMANDS

def run(arguments):
    from . import fix

    if arguments.command == "make-changes":
        config = load_config(arguments.config)
        target = Path(arguments.out)
        if target.exists():
            raise InputError(target, "exists already; the change list is never written over")
        if not target.parent.is_dir():
            raise InputError(target, "its folder does not exist")
        digest = fix.run_make_changes(config, target)
        print(f"wrote {target} for digest {digest}")
        return None

    try:
        config = load_config(arguments.config, arguments.out)
    except InputError:
        make_promised_folder(arguments)
        raise
    if arguments.command == "apply" and not Path(arguments.changes).is_file():
        raise InputError(arguments.changes, "change list does not exist")
    if arguments.command == "calibrate" and not Path(arguments.signoff).is_dir():
        raise InputError(arguments.signoff, "signoff run folder does not exist")
    out = claim_output(config)
    log = fix.RunLog(sys.stdout)
    try:
        if arguments.command == "check":
            fix.run_check(config, log)
        elif arguments.command == "analyze":
            fix.run_analyze(config, log)
        elif arguments.command == "fix":
            fix.run_fix(config, log)
        elif arguments.command == "apply":
            fix.run_apply(config, Path(arguments.changes), log)
        elif arguments.command == "calibrate":
            fix.run_calibrate(config, Path(arguments.signoff), log)
    except InputError as error:
        if log.holding:
            empty_folder(out)
            raise
        # Past the input checks the files at fault are the run's own, so this is an internal failure.
        raise ToolError(f"{error.file}: {error.fault}") from error
    except BaseException:
        log.release(log.file)
        raise
    return out


def main(argv=None):
    try:
        arguments = parser().parse_args(argv)
    except CommandLineError as error:
        print(f"sambalpuri-eco: error: command line: {' '.join(str(error).split())}", file=sys.stderr)
        return EXIT_INPUT
    try:
        run(arguments)
    except InputError as error:
        fault = " ".join(str(error.fault).split())
        print(f"sambalpuri-eco: error: {error.file}: {fault}", file=sys.stderr)
        return EXIT_INPUT
    except ToolError as error:
        print(f"sambalpuri-eco: internal error: {error}", file=sys.stderr)
        return EXIT_INTERNAL
    except KeyboardInterrupt:
        print("sambalpuri-eco: interrupted", file=sys.stderr)
        return EXIT_INTERNAL
    except Exception:
        print("sambalpuri-eco: internal error:", file=sys.stderr)
        traceback.print_exc()
        return EXIT_INTERNAL
    return EXIT_OK


if __name__ == "__main__":
    sys.exit(main())
