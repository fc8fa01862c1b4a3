/* Cuts a VCD down to the scalar pins under one scope and to a time window, for report_power.
 *   vcd_window SCOPE START END < full.vcd > window.vcd
 * SCOPE is a dotted path (djt_tb.dut); START and END are in the file's time unit, and an END
 * of "end" keeps everything to the end of the dump. The cell
 * models' inner wires and every vector are left out: power reads the cells' own pins, and a
 * full dump of a gate netlist is several GB, mostly those wires. */

#include <limits.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define ID_CHARS 94
#define ID_LENGTH 4
#define LINE_MAX_BYTES 65536

static unsigned char *kept;
static unsigned char *value;
static long id_space;

/* Identifier codes as bijective base-94 numbers, so each code up to four characters has a slot */
static long id_index(const char *id, size_t length)
{
  long index = 0;
  if (length == 0 || length > ID_LENGTH) {
    return -1;
  }
  for (size_t i = 0; i < length; i++) {
    int digit = (unsigned char)id[i] - 33;
    if (digit < 0 || digit >= ID_CHARS) {
      return -1;
    }
    index = index * ID_CHARS + digit + 1;
  }
  return index;
}

static int inner_wire(const char *name)
{
  static const char *prefixes[] = {"int_fwire_", "int_twire_", "delayed_", "adacond", "xcr_",
                                   "notifier", "enable_latched", NULL};
  size_t length = strlen(name);
  for (int i = 0; prefixes[i]; i++) {
    if (strncmp(name, prefixes[i], strlen(prefixes[i])) == 0) {
      return 1;
    }
  }
  return length > 5 && strcmp(name + length - 5, "__bar") == 0;
}

static char id_text[ID_LENGTH + 1];

static const char *id_of(long index)
{
  char reversed[ID_LENGTH];
  int length = 0;
  while (index > 0) {
    index--;
    reversed[length++] = (char)(33 + index % ID_CHARS);
    index /= ID_CHARS;
  }
  for (int i = 0; i < length; i++) {
    id_text[i] = reversed[length - 1 - i];
  }
  id_text[length] = 0;
  return id_text;
}

static void open_window(long start)
{
  printf("#%ld\n$dumpvars\n", start);
  for (long index = 1; index < id_space; index++) {
    if (kept[index] && value[index]) {
      printf("%c%s\n", value[index], id_of(index));
    }
  }
  printf("$end\n");
}

int main(int argc, char **argv)
{
  if (argc != 4) {
    fprintf(stderr, "usage: vcd_window SCOPE START END\n");
    return 2;
  }
  char scope[1024];
  snprintf(scope, sizeof scope, "%s", argv[1]);
  long start = atol(argv[2]);
  int to_dump_end = strcmp(argv[3], "end") == 0;
  long end = to_dump_end ? LONG_MAX : atol(argv[3]);

  char *wanted[64];
  int wanted_depth = 0;
  for (char *part = strtok(scope, "."); part && wanted_depth < 64; part = strtok(NULL, ".")) {
    wanted[wanted_depth++] = part;
  }

  id_space = 1;
  for (int i = 0; i < ID_LENGTH; i++) {
    id_space = id_space * ID_CHARS + 1;
  }
  kept = calloc(id_space, 1);
  value = calloc(id_space, 1);
  if (!kept || !value) {
    fprintf(stderr, "vcd_window: out of memory\n");
    return 2;
  }

  static char line[LINE_MAX_BYTES];
  int depth = 0;
  int inside = 0;
  int matched = 0;
  int header = 1;
  int opened = 0;
  long kept_vars = 0;
  long now = 0;

  /* Header: the path to the scope, and everything below it */
  while (header && fgets(line, sizeof line, stdin)) {
    if (strncmp(line, "$scope", 6) == 0) {
      char kind[64], name[LINE_MAX_BYTES];
      depth++;
      if (sscanf(line, "$scope %63s %s", kind, name) != 2) {
        fprintf(stderr, "vcd_window: unreadable scope: %s", line);
        return 2;
      }
      if (!inside && matched == depth - 1 && depth <= wanted_depth && strcmp(name, wanted[depth - 1]) == 0) {
        matched = depth;
        fputs(line, stdout);
        if (depth == wanted_depth) {
          inside = depth;
        }
      } else if (inside) {
        fputs(line, stdout);
      }
    } else if (strncmp(line, "$upscope", 8) == 0) {
      if (inside || matched >= depth) {
        fputs(line, stdout);
      }
      if (inside == depth) {
        inside = 0;
      }
      if (matched >= depth) {
        matched = depth - 1;
      }
      depth--;
    } else if (strncmp(line, "$var", 4) == 0) {
      char kind[64], code[64], name[LINE_MAX_BYTES];
      int width;
      if (sscanf(line, "$var %63s %d %63s %s", kind, &width, code, name) != 4) {
        fprintf(stderr, "vcd_window: unreadable variable: %s", line);
        return 2;
      }
      if (inside && width == 1 && !inner_wire(name)) {
        long index = id_index(code, strlen(code));
        if (index < 0) {
          fprintf(stderr, "vcd_window: identifier code longer than %d: %s", ID_LENGTH, line);
          return 2;
        }
        kept[index] = 1;
        kept_vars++;
        fputs(line, stdout);
      }
    } else if (strncmp(line, "$enddefinitions", 15) == 0) {
      fputs(line, stdout);
      header = 0;
    } else if (depth == 0) {
      fputs(line, stdout);
    }
  }
  if (header || kept_vars == 0) {
    fprintf(stderr, "vcd_window: no variables under %s\n", argv[1]);
    return 1;
  }

  /* Value changes */
  while (fgets(line, sizeof line, stdin)) {
    char first = line[0];
    if (first == '#') {
      now = atol(line + 1);
      if (now > end) {
        break;
      }
      if (!opened && now >= start) {
        open_window(start);
        opened = 1;
      }
      if (opened && now > start) {
        fputs(line, stdout);
      }
      continue;
    }
    if (first == '$' || first == 'b' || first == 'B' || first == 'r' || first == 'R' || first == '\n') {
      continue;
    }
    size_t length = strcspn(line + 1, " \r\n");
    long index = id_index(line + 1, length);
    if (index < 0 || !kept[index]) {
      continue;
    }
    if (opened) {
      fputs(line, stdout);
    } else {
      value[index] = (unsigned char)first;
    }
  }
  if (!opened) {
    open_window(start);
  }
  if (to_dump_end) {
    end = now;
  } else if (now < end) {
    fprintf(stderr, "vcd_window: the dump ends at %ld, before the window's end at %ld\n", now, end);
    return 1;
  } else {
    printf("#%ld\n", end);
  }
  fprintf(stderr, "vcd_window: %ld pins from %ld to %ld\n", kept_vars, start, end);
  return 0;
}
