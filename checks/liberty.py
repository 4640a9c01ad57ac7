import re


# Liberty groups as (kind, arguments, attributes, children)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes.setdefault(name, []).append(" ".join(tokens[position + 1:end]).strip('"'))
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    attributes.setdefault(name, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
        return (kind, arguments, attributes, children)

    return group("file", [])


def numbers(text):
    return [float(value) for value in ",".join(text).replace('"', "").split(",") if value.strip()]
