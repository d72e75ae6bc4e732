#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

static int variables;
static int words;
static int notifiers;

/* REGISTER LIST
   In RTL only the variables of this list are registers; the others are outputs of combinational processes,
   which would keep an X until one of their inputs changes. */
static char **listed;
static char *found;
static int listed_count;
static size_t prefix_length;

static int compare(const void *left, const void *right)
{
    return strcmp(*(char *const *)left, *(char *const *)right);
}

static int read_list(const char *path)
{
    FILE *file = fopen(path, "r");
    char line[1024];
    int capacity = 1024;

    if (!file)
        return 0;
    listed = malloc(capacity * sizeof *listed);
    listed_count = 0;
    while (fgets(line, sizeof line, file)) {
        line[strcspn(line, "\r\n")] = 0;
        if (!line[0] || line[0] == '/')
            continue;
        if (listed_count == capacity) {
            capacity *= 2;
            listed = realloc(listed, capacity * sizeof *listed);
        }
        listed[listed_count++] = strdup(line);
    }
    fclose(file);
    qsort(listed, listed_count, sizeof *listed, compare);
    found = calloc(listed_count, 1);
    return 1;
}

static int chosen(vpiHandle item)
{
    const char *name;
    char **hit;

    if (!listed)
        return 1;
    name = vpi_get_str(vpiFullName, item) + prefix_length;
    hit = bsearch(&name, listed, listed_count, sizeof *listed, compare);
    if (!hit)
        return 0;
    found[hit - listed] = 1;
    return 1;
}

static void unknown(vpiHandle variable)
{
    s_vpi_value value;
    int width = vpi_get(vpiSize, variable);
    static s_vpi_vecval vector[4096];
    int chunks = (width + 31) / 32;

    if (width <= 0 || chunks > 4096)
        return;
    for (int index = 0; index < chunks; index++) {
        vector[index].aval = 0xffffffff;
        vector[index].bval = 0xffffffff;
    }
    value.format = vpiVectorVal;
    value.value.vector = vector;
    vpi_put_value(variable, &value, NULL, vpiNoDelay);
}

/* A kit cell keeps its state in a primitive that no task can write. Any change of its timing-check notifier
   drives that state to X by the cell's own table. */
static void toggle(vpiHandle notifier)
{
    s_vpi_value value;

    value.format = vpiScalarVal;
    vpi_get_value(notifier, &value);
    value.value.scalar = (value.value.scalar == vpi0) ? vpi1 : vpi0;
    vpi_put_value(notifier, &value, NULL, vpiNoDelay);
}

static void variables_of(vpiHandle scope, int kind)
{
    vpiHandle items = vpi_iterate(kind, scope);
    vpiHandle item;

    if (!items)
        return;
    while ((item = vpi_scan(items))) {
        if (strcmp(vpi_get_str(vpiName, item), "notifier") == 0) {
            toggle(item);
            notifiers++;
        } else if (!chosen(item)) {
            continue;
        } else if (kind == vpiMemory || kind == vpiRegArray) {
            vpiHandle elements = vpi_iterate(kind == vpiMemory ? vpiMemoryWord : vpiReg, item);
            vpiHandle element;
            if (!elements)
                continue;
            while ((element = vpi_scan(elements))) {
                unknown(element);
                words++;
            }
        } else {
            unknown(item);
            variables++;
        }
    }
}

static void walk(vpiHandle scope)
{
    static const int kinds[] = {vpiReg, vpiIntegerVar, vpiMemory};
    static const int scopes[] = {vpiModule, vpiInternalScope};

    for (unsigned index = 0; index < sizeof kinds / sizeof kinds[0]; index++)
        variables_of(scope, kinds[index]);

    for (unsigned index = 0; index < sizeof scopes / sizeof scopes[0]; index++) {
        vpiHandle children = vpi_iterate(scopes[index], scope);
        vpiHandle child;
        if (!children)
            continue;
        while ((child = vpi_scan(children))) {
            int type = vpi_get(vpiType, child);
            /* Tasks and functions hold no state of the design. */
            if (type == vpiTask || type == vpiFunction)
                continue;
            /* Modules appear under both iterations in some simulators; take them once. */
            if (scopes[index] == vpiInternalScope && type == vpiModule)
                continue;
            walk(child);
        }
    }
}

static PLI_INT32 power_off_call(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle argument = arguments ? vpi_scan(arguments) : NULL;
    s_vpi_value value;
    vpiHandle scope;
    (void)data;

    if (!argument) {
        vpi_printf("POWEROFF FAIL: $power_off needs a scope name\n");
        vpi_control(vpiFinish, 1);
        return 0;
    }
    value.format = vpiStringVal;
    vpi_get_value(argument, &value);
    scope = vpi_handle_by_name(value.value.str, NULL);
    prefix_length = strlen(value.value.str) + 1;
    if (!scope) {
        vpi_printf("POWEROFF FAIL: no scope %s\n", value.value.str);
        vpi_control(vpiFinish, 1);
        return 0;
    }

    /* An optional second argument names the register list; an empty name takes every variable. */
    argument = vpi_scan(arguments);
    if (argument) {
        vpi_free_object(arguments);
        value.format = vpiStringVal;
        vpi_get_value(argument, &value);
        if (value.value.str[0] && !listed && !read_list(value.value.str)) {
            vpi_printf("POWEROFF FAIL: cannot read the register list %s\n", value.value.str);
            vpi_control(vpiFinish, 1);
            return 0;
        }
    }

    variables = 0;
    words = 0;
    notifiers = 0;
    if (found)
        memset(found, 0, listed_count);
    walk(scope);
    vpi_printf("POWEROFF unknown: %d variables, %d memory words, %d cell notifiers\n", variables, words, notifiers);
    if (listed) {
        int missing = 0;
        for (int index = 0; index < listed_count; index++) {
            if (!found[index]) {
                if (missing < 10)
                    vpi_printf("POWEROFF listed register not found: %s\n", listed[index]);
                missing++;
            }
        }
        vpi_printf("POWEROFF registers listed %d, found %d\n", listed_count, listed_count - missing);
    }

    value.format = vpiIntVal;
    value.value.integer = variables + words + notifiers;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
    return 0;
}

/* FORCED NODES
   A netlist core has its listed nodes, the outputs of its flip-flops and macros, held unknown by a force from
   the power-off to the wake. The list names each node by instance and pin, with its width. */
struct node {
    char *instance;
    char *pin;
    int width;
    int found;
};

static struct node *nodes;
static int node_count;
static vpiHandle *forced;
static int forced_count;

static int compare_node(const void *left, const void *right)
{
    return strcmp(((const struct node *)left)->instance, ((const struct node *)right)->instance);
}

static int read_nodes(const char *path)
{
    FILE *file = fopen(path, "r");
    char line[2048];
    char instance[1024];
    char pin[256];
    int width;
    int capacity = 1024;

    if (!file)
        return 0;
    nodes = malloc(capacity * sizeof *nodes);
    node_count = 0;
    while (fgets(line, sizeof line, file)) {
        if (line[0] == '/' || line[0] == '\n')
            continue;
        if (sscanf(line, "%1023s %255s %d", instance, pin, &width) != 3) {
            vpi_printf("POWEROFF FAIL: unreadable node line: %s", line);
            fclose(file);
            return 0;
        }
        if (node_count == capacity) {
            capacity *= 2;
            nodes = realloc(nodes, capacity * sizeof *nodes);
        }
        nodes[node_count].instance = strdup(instance);
        nodes[node_count].pin = strdup(pin);
        nodes[node_count].width = width;
        nodes[node_count].found = 0;
        node_count++;
    }
    fclose(file);
    qsort(nodes, node_count, sizeof *nodes, compare_node);
    return node_count > 0;
}

static void set_unknown(vpiHandle net, int flag)
{
    s_vpi_value value;
    static s_vpi_vecval vector[4096];
    int chunks = (vpi_get(vpiSize, net) + 31) / 32;

    for (int index = 0; index < chunks && index < 4096; index++) {
        vector[index].aval = 0xffffffff;
        vector[index].bval = 0xffffffff;
    }
    value.format = vpiVectorVal;
    value.value.vector = vector;
    vpi_put_value(net, &value, NULL, flag);
}

static void finish_with(const char *message, const char *detail)
{
    vpi_printf("POWEROFF FAIL: %s%s\n", message, detail);
    vpi_control(vpiFinish, 1);
}

static PLI_INT32 power_force_call(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle scope_name = arguments ? vpi_scan(arguments) : NULL;
    vpiHandle list_name = scope_name ? vpi_scan(arguments) : NULL;
    s_vpi_value value;
    vpiHandle scope;
    vpiHandle children;
    vpiHandle child;
    int bits = 0;
    int missing = 0;
    (void)data;

    if (!list_name) {
        finish_with("$power_force needs a scope and a node list", "");
        return 0;
    }
    vpi_free_object(arguments);
    value.format = vpiStringVal;
    vpi_get_value(list_name, &value);
    if (!nodes && !read_nodes(value.value.str)) {
        finish_with("cannot read the node list ", value.value.str);
        return 0;
    }
    value.format = vpiStringVal;
    vpi_get_value(scope_name, &value);
    scope = vpi_handle_by_name(value.value.str, NULL);
    if (!scope) {
        finish_with("no scope ", value.value.str);
        return 0;
    }

    /* Each listed instance is a child of the flat core; its pins are looked up by name inside it. */
    forced = realloc(forced, node_count * sizeof *forced);
    forced_count = 0;
    for (int index = 0; index < node_count; index++)
        nodes[index].found = 0;
    children = vpi_iterate(vpiModule, scope);
    while (children && (child = vpi_scan(children))) {
        struct node key;
        struct node *hit;
        char name[1024];
        snprintf(name, sizeof name, "%s", vpi_get_str(vpiName, child));
        key.instance = name;
        hit = bsearch(&key, nodes, node_count, sizeof *nodes, compare_node);
        if (!hit)
            continue;
        while (hit > nodes && strcmp(hit[-1].instance, key.instance) == 0)
            hit--;
        for (; hit < nodes + node_count && strcmp(hit->instance, key.instance) == 0; hit++) {
            vpiHandle net = vpi_handle_by_name(hit->pin, child);
            if (!net || vpi_get(vpiSize, net) != hit->width)
                continue;
            set_unknown(net, vpiForceFlag);
            forced[forced_count++] = net;
            hit->found = 1;
            bits += hit->width;
        }
    }
    for (int index = 0; index < node_count; index++) {
        if (!nodes[index].found) {
            if (missing < 10)
                vpi_printf("POWEROFF FAIL: listed node not forced: %s %s\n", nodes[index].instance, nodes[index].pin);
            missing++;
        }
    }
    vpi_printf("POWEROFF forced unknown: %d nodes of %d listed, %d bits\n", forced_count, node_count, bits);
    value.format = vpiIntVal;
    value.value.integer = missing ? -missing : bits;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
    return 0;
}

static PLI_INT32 power_release_call(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    s_vpi_value value;
    static s_vpi_vecval vector[4096];
    int released = forced_count;
    (void)data;

    for (int index = 0; index < forced_count; index++) {
        value.format = vpiVectorVal;
        value.value.vector = vector;
        vpi_put_value(forced[index], &value, NULL, vpiReleaseFlag);
    }
    forced_count = 0;
    value.format = vpiIntVal;
    value.value.integer = released;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
    return 0;
}

/* ALWAYS-ON MACROS AT POWER-UP
   A powered SRAM holds ones and zeros, never X. The macro models outside the core are filled with a fixed
   pseudo-random pattern at time zero, so that a word read before it was written is known and an unknown
   output can only come from the core. */
static unsigned fill_state = 0x2545f491u;

static unsigned next_random(void)
{
    fill_state ^= fill_state << 13;
    fill_state ^= fill_state >> 17;
    fill_state ^= fill_state << 5;
    return fill_state;
}

static int fill_memories(vpiHandle instance)
{
    static const int kinds[] = {vpiMemory, vpiRegArray};
    int filled = 0;

    for (unsigned kind = 0; kind < sizeof kinds / sizeof kinds[0]; kind++) {
        vpiHandle memories = vpi_iterate(kinds[kind], instance);
        vpiHandle memory;
        while (memories && (memory = vpi_scan(memories))) {
            vpiHandle words_of = vpi_iterate(kinds[kind] == vpiMemory ? vpiMemoryWord : vpiReg, memory);
            vpiHandle word;
            while (words_of && (word = vpi_scan(words_of))) {
                s_vpi_value value;
                static s_vpi_vecval vector[4096];
                int chunks = (vpi_get(vpiSize, word) + 31) / 32;
                for (int index = 0; index < chunks && index < 4096; index++) {
                    vector[index].aval = next_random();
                    vector[index].bval = 0;
                }
                value.format = vpiVectorVal;
                value.value.vector = vector;
                vpi_put_value(word, &value, NULL, vpiNoDelay);
                filled++;
            }
        }
    }
    return filled;
}

static void fill_walk(vpiHandle scope, const char *skip, const char *models, int *macros, int *words_filled)
{
    vpiHandle children = vpi_iterate(vpiModule, scope);
    vpiHandle child;
    char padded[256];

    while (children && (child = vpi_scan(children))) {
        if (strcmp(vpi_get_str(vpiName, child), skip) == 0)
            continue;
        snprintf(padded, sizeof padded, " %s ", vpi_get_str(vpiDefName, child));
        if (strstr(models, padded)) {
            *words_filled += fill_memories(child);
            (*macros)++;
        } else {
            fill_walk(child, skip, models, macros, words_filled);
        }
    }
}

static PLI_INT32 power_fill_call(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle argument;
    char *texts[3];
    char models[4096];
    s_vpi_value value;
    vpiHandle scope;
    int macros = 0;
    int words_filled = 0;
    (void)data;

    for (int index = 0; index < 3; index++) {
        argument = arguments ? vpi_scan(arguments) : NULL;
        if (!argument) {
            finish_with("$power_fill needs a scope, the core's name and the macro models", "");
            return 0;
        }
        value.format = vpiStringVal;
        vpi_get_value(argument, &value);
        texts[index] = strdup(value.value.str);
    }
    vpi_free_object(arguments);
    /* The models come as a list separated by commas. */
    snprintf(models, sizeof models, " %s ", texts[2]);
    for (char *comma = strchr(models, ','); comma; comma = strchr(comma, ','))
        *comma = ' ';
    scope = vpi_handle_by_name(texts[0], NULL);
    if (!scope) {
        finish_with("no scope ", texts[0]);
        return 0;
    }
    fill_walk(scope, texts[1], models, &macros, &words_filled);
    vpi_printf("POWEROFF always-on macros filled at power-up: %d macros, %d words\n", macros, words_filled);
    value.format = vpiIntVal;
    value.value.integer = macros;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
    return 0;
}

static PLI_INT32 power_off_size(PLI_BYTE8 *data)
{
    (void)data;
    return 32;
}

static void power_off_register(void)
{
    s_vpi_systf_data tasks[] = {
        {vpiSysFunc, vpiIntFunc, "$power_off", power_off_call, NULL, power_off_size, NULL},
        {vpiSysFunc, vpiIntFunc, "$power_force", power_force_call, NULL, power_off_size, NULL},
        {vpiSysFunc, vpiIntFunc, "$power_release", power_release_call, NULL, power_off_size, NULL},
        {vpiSysFunc, vpiIntFunc, "$power_fill", power_fill_call, NULL, power_off_size, NULL},
    };

    for (unsigned index = 0; index < sizeof tasks / sizeof tasks[0]; index++)
        vpi_register_systf(&tasks[index]);
}

void (*vlog_startup_routines[])(void) = {power_off_register, NULL};
