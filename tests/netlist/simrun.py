# Steps of the simulation checks, with their logs and time limits
import os
import subprocess
import sys
import time


class CheckFailed(Exception):
    pass


class Check:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.start = time.time()
        os.makedirs(folder, exist_ok=True)

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def need(self, path, what):
        if not os.path.isfile(path):
            raise CheckFailed(f"missing {what} {path}")

    def step(self, label, command, log_name, timeout, echo=None):
        """Run one command, copy its output to a log, and echo the lines that echo() picks."""
        log_path = os.path.join(self.folder, log_name)
        self.say(f"{label} (log {log_path})")
        began = time.time()
        lines = []
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            try:
                for line in process.stdout:
                    log.write(line)
                    lines.append(line.rstrip("\n"))
                    if echo and echo(line):
                        print("  " + line.rstrip("\n"), flush=True)
                    if time.time() - began > timeout:
                        process.kill()
                        raise CheckFailed(f"{label}: no end after {timeout} s")
                process.wait(timeout=max(1, timeout - (time.time() - began)))
            except subprocess.TimeoutExpired:
                process.kill()
                raise CheckFailed(f"{label}: no end after {timeout} s")
        self.say(f"{label}: exit {process.returncode} after {time.time() - began:.0f} s")
        return process.returncode, lines

    def finish(self, error):
        seconds = time.time() - self.start
        if error is None:
            print(f"{self.name} PASS ({seconds:.0f} s)", flush=True)
            sys.exit(0)
        print(f"{self.name} FAIL: {error} ({seconds:.0f} s)", flush=True)
        sys.exit(1)


def run(check, body):
    """Run body(check) and end with one PASS or FAIL line."""
    try:
        body(check)
    except CheckFailed as error:
        check.finish(str(error))
    except Exception as error:
        check.finish(f"{type(error).__name__}: {error}")
    check.finish(None)
