import json
import os

# pytest plugin: the outcome of every test by node id, written where FAULTS_OUTCOMES points

_outcomes = {}


def pytest_collectreport(report):
    if report.failed:
        _outcomes[report.nodeid or "<collection>"] = "error"


def pytest_runtest_logreport(report):
    if report.failed:
        _outcomes[report.nodeid] = "failed"
    elif report.when == "call" or (report.when == "setup" and report.skipped):
        _outcomes.setdefault(report.nodeid, report.outcome)


def pytest_sessionfinish(session, exitstatus):
    path = os.environ.get("FAULTS_OUTCOMES")
    if path:
        with open(path, "w") as stream:
            json.dump({"exit": int(exitstatus), "outcomes": _outcomes}, stream, indent=1, sort_keys=True)
