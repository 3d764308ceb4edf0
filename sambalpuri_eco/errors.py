class InputError(Exception):
    """Bad or unsupported input: reported as one line naming the file and the fault."""

    def __init__(self, file, fault):
        super().__init__(f"{file}: {fault}")
        self.file = str(file)
        self.fault = fault


class ToolError(Exception):
    """A tool process that failed, timed out or gave output that could not be read."""
