import re

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def words(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


# A group is NAME (ARGS) { ... }; an attribute NAME : VALUE ; or NAME (ARGS) ;
def parse(text):
    tokens = list(words(text))
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        name = token
        if at + 1 < len(tokens) and tokens[at + 1] == ":":
            stack[-1].attributes[name] = tokens[at + 2]
            at += 3
            continue
        if at + 1 < len(tokens) and tokens[at + 1] == "(":
            end = tokens.index(")", at + 2)
            args = [word for word in tokens[at + 2:end] if word != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].groups.append(Group(name, args))
            continue
        raise ValueError(f"cannot read the Liberty near token {at}: {' '.join(tokens[at:at + 8])}")
    if len(stack) != 1:
        raise ValueError("the Liberty ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for number in (1, 2):
            index = [index for index in group.find(f"index_{number}")]
            if index:
                values = numbers(index[0].args[0])
            elif template and f"index_{number}" in template["indices"]:
                values = template["indices"][f"index_{number}"]
            else:
                continue
            self.variables.append(template["variables"].get(f"variable_{number}") if template else None)
            self.indices.append(values)
        rows = [numbers(row) for row in group.find("values")[0].args]
        if len(self.indices) == 2:
            self.values = rows
        else:
            self.values = [sum(rows, [])]
            if not self.indices:
                self.indices = [[0.0]]
                self.variables = [None]

    # Linear inside the table and beyond its edges, as a timer reads it.
    @staticmethod
    def _locate(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        at = 0
        while at < len(index) - 2 and value > index[at + 1]:
            at += 1
        span = index[at + 1] - index[at]
        return at, at + 1, (value - index[at]) / span

    def lookup(self, **conditions):
        values = [conditions.get(variable, 0.0) for variable in self.variables]
        if len(self.indices) == 1:
            low, high, share = self._locate(self.indices[0], values[0])
            row = self.values[0]
            return row[low] + share * (row[high] - row[low])
        row_low, row_high, row_share = self._locate(self.indices[0], values[0])
        column_low, column_high, column_share = self._locate(self.indices[1], values[1])

        def along(row):
            return self.values[row][column_low] + column_share * (self.values[row][column_high] - self.values[row][column_low])
        return along(row_low) + row_share * (along(row_high) - along(row_low))


def read(path):
    library = parse(open(path).read()).find("library")[0]
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = {
            "variables": {key: value for key, value in template.attributes.items() if key.startswith("variable_")},
            "indices": {group.kind: numbers(group.args[0]) for group in template.groups if group.kind.startswith("index_")},
        }
    return library, templates
